// Protection trigger correlator

module pce #(
  parameter int POINTS = 512
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  input  logic        rpt_valid,
  output logic        rpt_ready,
  input  logic [39:0] rpt_data,

  output logic        trg_valid,
  input  logic        trg_ready,
  output logic [31:0] trg_data,

  input  logic        frame_strobe,
  input  logic        tick,
  output logic        irq,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  /* verilator lint_off UNUSEDSIGNAL */
  // Read only by the scan muxes that the flow inserts
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [11:0] scan_out
);

  /* verilator lint_off SYNCASYNCNET */
  // The synchronized request sets core_down at once and feeds the delay flops
  logic        core_request_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        axi_reset_n;
  logic [3:0]  core_reset_delay;
  logic        core_down;
  logic        core_reset_n;

  logic        axi_request;
  logic        axi_write;
  logic [11:0] axi_addr;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_ack;
  logic        axi_error;
  logic [31:0] axi_rdata;

  logic        frame_start;
  logic        pass_bank;
  logic [5:0]  pass_number;
  logic        walk_start;
  logic        apply_tick;
  logic        resolve_start;
  logic        second_boundary;
  logic        walk_active;
  logic        walk_done;
  logic        resolve_done;
  logic        intake_sweep_done;
  logic        walker_sweep_done;
  logic        orderer_sweep_done;
  logic        pre_strobe_pending;
  logic        overrun;
  logic        trigger_sent;
  logic        report_accepted;
  logic        report_dropped;
  logic [1:0]  bank_busy;

  logic [2:0]  persist;
  logic [15:0] deg_threshold;
  logic [3:0]  deg_seconds;
  logic [4:0]  defect_mask;
  logic [9:0]  wtr_unit;

  logic        ind_tree_request;
  logic        ind_defect_request;
  logic        ind_timers_request;
  logic        ind_maps_request;
  logic        ind_state_request;
  logic        ind_write;
  logic [8:0]  ind_addr;
  logic [31:0] ind_wdata;
  logic [31:0] ind_wdata_b;
  logic        ind_tree_done;
  logic        ind_defect_done;
  logic        ind_timers_done;
  logic        ind_maps_done;
  logic        ind_state_done;
  logic [31:0] ind_walker_rdata;
  logic [31:0] ind_defect_rdata;
  logic [31:0] ind_maps_rdata_a;
  logic [31:0] ind_maps_rdata_b;
  logic [31:0] ind_state_rdata;

  logic        status_write_enable;
  logic [8:0]  status_write_point;
  logic [3:0]  status_write_status;
  logic [8:0]  parent_point;
  logic        parent_sf_server;
  logic [4:0][8:0] member_point;
  logic [4:0][2:0] member_status;

  logic        tree_enable;
  logic        tree_write;
  logic [8:0]  tree_addr;
  logic [31:0] tree_wdata;
  logic [31:0] tree_rdata;

  logic        timers_enable;
  logic        timers_write;
  logic [8:0]  timers_addr;
  logic [31:0] timers_wdata;
  logic [31:0] timers_rdata;
  logic        timers_read_enable;
  logic [8:0]  timers_read_addr;
  logic [31:0] timers_read_data;

  logic        defect_read_enable;
  logic [8:0]  defect_read_point;
  logic [8:0]  late_query_point;
  logic        late_flag;
  logic        defect_enable;
  logic        defect_write;
  logic [3:0]  defect_byte_mask;
  logic [8:0]  defect_addr;
  logic [31:0] defect_wdata;
  logic [31:0] defect_rdata;
  logic        defect_read_port_enable;
  logic [8:0]  defect_read_port_addr;
  logic [31:0] defect_read_port_data;

  logic        map_a_enable;
  logic        map_a_write;
  logic [7:0]  map_a_addr;
  logic [31:0] map_a_wdata;
  logic [31:0] map_a_rdata;
  logic        map_b_enable;
  logic        map_b_write;
  logic [7:0]  map_b_addr;
  logic [31:0] map_b_wdata;
  logic [31:0] map_b_rdata;

  logic        state_read_enable;
  logic [7:0]  state_read_addr;
  logic [31:0] state_read_data;
  logic        state_enable;
  logic        state_write;
  logic [3:0]  state_mask;
  logic [7:0]  state_addr;
  logic [31:0] state_wdata;
  logic [31:0] state_rdata;

  logic        result_valid;
  logic [7:0]  result_group;
  logic [3:0]  result_request;
  logic [2:0]  result_signal;
  logic [2:0]  result_class;
  logic        result_changed;

  // Stitch scan chains in the flow
  assign scan_out = '0;

  // Synchronize the resets
  pce_reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .reset_sync_n (core_request_n)
  );

  pce_reset_sync u_axi_reset_sync (
    .clk          (axi_clk),
    .reset_n      (axi_rst_n),
    .test_mode    (test_mode),
    .reset_sync_n (axi_reset_n)
  );

  // Delay the core logic reset behind core_down
  // These flops carry no reset, because the request must reach the core
  // logic four cycles after core_down rises, when pce_axi has stopped.
  always_ff @(posedge core_clk) begin
    core_reset_delay <= {core_reset_delay[2:0], core_request_n};
  end

  assign core_reset_n = core_reset_delay[3] | test_mode;

  // Hold core_down from the request until the core logic reset is released
  // This stretches a request of one cycle to five cycles of core_down, so
  // pce_axi sees it at two axi edges at least.
  always_ff @(posedge core_clk or negedge core_request_n) begin
    if (!core_request_n) begin
      core_down <= 1'b1;
    end else begin
      core_down <= ~&core_reset_delay[2:0];
    end
  end

  // Register port
  pce_axi u_axi (
    .axi_clk       (axi_clk),
    .rst_n         (axi_reset_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .axi_request   (axi_request),
    .axi_write     (axi_write),
    .axi_addr      (axi_addr),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_ack       (axi_ack),
    .axi_error     (axi_error),
    .axi_rdata     (axi_rdata),
    .core_down     (core_down)
  );

  // Registers and pass control
  pce_regs #(
    .POINTS (POINTS)
  ) u_regs (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .frame_strobe       (frame_strobe),
    .tick               (tick),
    .irq                (irq),
    .axi_request        (axi_request),
    .axi_write          (axi_write),
    .axi_addr           (axi_addr),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_ack            (axi_ack),
    .axi_error          (axi_error),
    .axi_rdata          (axi_rdata),
    .core_down          (core_down),
    .frame_start        (frame_start),
    .pass_bank          (pass_bank),
    .pass_number        (pass_number),
    .walk_start         (walk_start),
    .apply_tick         (apply_tick),
    .resolve_start      (resolve_start),
    .second_boundary    (second_boundary),
    .walk_active        (walk_active),
    .walk_done          (walk_done),
    .resolve_done       (resolve_done),
    .intake_sweep_done  (intake_sweep_done),
    .walker_sweep_done  (walker_sweep_done),
    .orderer_sweep_done (orderer_sweep_done),
    .pre_strobe_pending (pre_strobe_pending),
    .overrun            (overrun),
    .trigger_sent       (trigger_sent),
    .report_accepted    (report_accepted),
    .report_dropped     (report_dropped),
    .bank_busy          (bank_busy),
    .persist            (persist),
    .deg_threshold      (deg_threshold),
    .deg_seconds        (deg_seconds),
    .defect_mask        (defect_mask),
    .wtr_unit           (wtr_unit),
    .ind_tree_request   (ind_tree_request),
    .ind_defect_request (ind_defect_request),
    .ind_timers_request (ind_timers_request),
    .ind_maps_request   (ind_maps_request),
    .ind_state_request  (ind_state_request),
    .ind_write          (ind_write),
    .ind_addr           (ind_addr),
    .ind_wdata          (ind_wdata),
    .ind_wdata_b        (ind_wdata_b),
    .ind_tree_done      (ind_tree_done),
    .ind_defect_done    (ind_defect_done),
    .ind_timers_done    (ind_timers_done),
    .ind_maps_done      (ind_maps_done),
    .ind_state_done     (ind_state_done),
    .ind_tree_rdata     (ind_walker_rdata),
    .ind_defect_rdata   (ind_defect_rdata),
    .ind_timers_rdata   (ind_walker_rdata),
    .ind_maps_rdata_a   (ind_maps_rdata_a),
    .ind_maps_rdata_b   (ind_maps_rdata_b),
    .ind_state_rdata    (ind_state_rdata)
  );

  // Report intake
  pce_intake #(
    .POINTS (POINTS)
  ) u_intake (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .rpt_valid               (rpt_valid),
    .rpt_ready               (rpt_ready),
    .rpt_data                (rpt_data),
    .frame_start             (frame_start),
    .second_boundary         (second_boundary),
    .persist                 (persist),
    .deg_threshold           (deg_threshold),
    .deg_seconds             (deg_seconds),
    .defect_mask             (defect_mask),
    .walk_active             (walk_active),
    .defect_read_enable      (defect_read_enable),
    .defect_read_point       (defect_read_point),
    .late_query_point        (late_query_point),
    .late_flag               (late_flag),
    .defect_enable           (defect_enable),
    .defect_write            (defect_write),
    .defect_byte_mask        (defect_byte_mask),
    .defect_addr             (defect_addr),
    .defect_wdata            (defect_wdata),
    .defect_rdata            (defect_rdata),
    .defect_read_port_enable (defect_read_port_enable),
    .defect_read_port_addr   (defect_read_port_addr),
    .defect_read_port_data   (defect_read_port_data),
    .ind_request             (ind_defect_request),
    .ind_write               (ind_write),
    .ind_addr                (ind_addr),
    .ind_wdata               (ind_wdata),
    .ind_done                (ind_defect_done),
    .ind_rdata               (ind_defect_rdata),
    .pre_strobe_pending      (pre_strobe_pending),
    .sweep_done              (intake_sweep_done),
    .report_accepted         (report_accepted),
    .report_dropped          (report_dropped)
  );

  // Containment tree walker
  pce_walker #(
    .POINTS (POINTS)
  ) u_walker (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .walk_start          (walk_start),
    .apply_tick          (apply_tick),
    .wtr_unit            (wtr_unit),
    .walk_active         (walk_active),
    .walk_done           (walk_done),
    .sweep_done          (walker_sweep_done),
    .tree_enable         (tree_enable),
    .tree_write          (tree_write),
    .tree_addr           (tree_addr),
    .tree_wdata          (tree_wdata),
    .tree_rdata          (tree_rdata),
    .timers_enable       (timers_enable),
    .timers_write        (timers_write),
    .timers_addr         (timers_addr),
    .timers_wdata        (timers_wdata),
    .timers_rdata        (timers_rdata),
    .timers_read_enable  (timers_read_enable),
    .timers_read_addr    (timers_read_addr),
    .timers_read_data    (timers_read_data),
    .defect_read_enable  (defect_read_enable),
    .defect_read_point   (defect_read_point),
    .defect_read_data    (defect_read_port_data),
    .late_query_point    (late_query_point),
    .late_flag           (late_flag),
    .status_write_enable (status_write_enable),
    .status_write_point  (status_write_point),
    .status_write_status (status_write_status),
    .parent_point        (parent_point),
    .parent_sf_server    (parent_sf_server),
    .ind_tree_request    (ind_tree_request),
    .ind_timers_request  (ind_timers_request),
    .ind_write           (ind_write),
    .ind_addr            (ind_addr),
    .ind_wdata           (ind_wdata),
    .ind_tree_done       (ind_tree_done),
    .ind_timers_done     (ind_timers_done),
    .ind_rdata           (ind_walker_rdata)
  );

  // Point status array
  pce_status #(
    .POINTS (POINTS)
  ) u_status (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .write_enable     (status_write_enable),
    .write_point      (status_write_point),
    .write_status     (status_write_status),
    .parent_point     (parent_point),
    .parent_sf_server (parent_sf_server),
    .member_point     (member_point),
    .member_status    (member_status)
  );

  // Group resolver
  pce_resolver u_resolver (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .resolve_start     (resolve_start),
    .bank              (pass_bank),
    .resolve_done      (resolve_done),
    .map_a_enable      (map_a_enable),
    .map_a_write       (map_a_write),
    .map_a_addr        (map_a_addr),
    .map_a_wdata       (map_a_wdata),
    .map_a_rdata       (map_a_rdata),
    .map_b_enable      (map_b_enable),
    .map_b_write       (map_b_write),
    .map_b_addr        (map_b_addr),
    .map_b_wdata       (map_b_wdata),
    .map_b_rdata       (map_b_rdata),
    .state_read_enable (state_read_enable),
    .state_read_addr   (state_read_addr),
    .state_read_data   (state_read_data),
    .member_point      (member_point),
    .member_status     (member_status),
    .result_valid      (result_valid),
    .result_group      (result_group),
    .result_request    (result_request),
    .result_signal     (result_signal),
    .result_class      (result_class),
    .result_changed    (result_changed),
    .ind_request       (ind_maps_request),
    .ind_write         (ind_write),
    .ind_addr          (ind_addr[7:0]),
    .ind_wdata_a       (ind_wdata),
    .ind_wdata_b       (ind_wdata_b),
    .ind_done          (ind_maps_done),
    .ind_rdata_a       (ind_maps_rdata_a),
    .ind_rdata_b       (ind_maps_rdata_b)
  );

  // Trigger orderer
  pce_orderer u_orderer (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .frame_start    (frame_start),
    .pass_bank      (pass_bank),
    .pass_number    (pass_number),
    .resolve_done   (resolve_done),
    .result_valid   (result_valid),
    .result_group   (result_group),
    .result_request (result_request),
    .result_signal  (result_signal),
    .result_class   (result_class),
    .result_changed (result_changed),
    .state_enable   (state_enable),
    .state_write    (state_write),
    .state_mask     (state_mask),
    .state_addr     (state_addr),
    .state_wdata    (state_wdata),
    .state_rdata    (state_rdata),
    .ind_request    (ind_state_request),
    .ind_write      (ind_write),
    .ind_addr       (ind_addr[7:0]),
    .ind_wdata      (ind_wdata),
    .ind_done       (ind_state_done),
    .ind_rdata      (ind_state_rdata),
    .trg_valid      (trg_valid),
    .trg_ready      (trg_ready),
    .trg_data       (trg_data),
    .sweep_done     (orderer_sweep_done),
    .overrun        (overrun),
    .trigger_sent   (trigger_sent),
    .bank_busy      (bank_busy)
  );

  // Tree map
  // Port 1 of the tree map and the group maps is tied off inside the wrapper.
  pce_sram_512x32 #(
    .PORT1_USED (1'b0)
  ) u_tree_map (
    .clk       (core_clk),
    .p0_enable (tree_enable),
    .p0_write  (tree_write),
    .p0_mask   (4'hF),
    .p0_addr   (tree_addr),
    .p0_wdata  (tree_wdata),
    .p0_rdata  (tree_rdata),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .p1_rdata  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Defect state
  pce_sram_512x32 u_defect_state (
    .clk       (core_clk),
    .p0_enable (defect_enable),
    .p0_write  (defect_write),
    .p0_mask   (defect_byte_mask),
    .p0_addr   (defect_addr),
    .p0_wdata  (defect_wdata),
    .p0_rdata  (defect_rdata),
    .p1_enable (defect_read_port_enable),
    .p1_addr   (defect_read_port_addr),
    .p1_rdata  (defect_read_port_data)
  );

  // Hold-off timers
  pce_sram_512x32 u_timers (
    .clk       (core_clk),
    .p0_enable (timers_enable),
    .p0_write  (timers_write),
    .p0_mask   (4'hF),
    .p0_addr   (timers_addr),
    .p0_wdata  (timers_wdata),
    .p0_rdata  (timers_rdata),
    .p1_enable (timers_read_enable),
    .p1_addr   (timers_read_addr),
    .p1_rdata  (timers_read_data)
  );

  // Group maps
  pce_sram_256x32 #(
    .PORT1_USED (1'b0)
  ) u_group_map_a (
    .clk       (core_clk),
    .p0_enable (map_a_enable),
    .p0_write  (map_a_write),
    .p0_mask   (4'hF),
    .p0_addr   (map_a_addr),
    .p0_wdata  (map_a_wdata),
    .p0_rdata  (map_a_rdata),
    .p1_enable (1'b0),
    .p1_addr   (8'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .p1_rdata  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  pce_sram_256x32 #(
    .PORT1_USED (1'b0)
  ) u_group_map_b (
    .clk       (core_clk),
    .p0_enable (map_b_enable),
    .p0_write  (map_b_write),
    .p0_mask   (4'hF),
    .p0_addr   (map_b_addr),
    .p0_wdata  (map_b_wdata),
    .p0_rdata  (map_b_rdata),
    .p1_enable (1'b0),
    .p1_addr   (8'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .p1_rdata  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Group state
  pce_sram_256x32 u_group_state (
    .clk       (core_clk),
    .p0_enable (state_enable),
    .p0_write  (state_write),
    .p0_mask   (state_mask),
    .p0_addr   (state_addr),
    .p0_wdata  (state_wdata),
    .p0_rdata  (state_rdata),
    .p1_enable (state_read_enable),
    .p1_addr   (state_read_addr),
    .p1_rdata  (state_read_data)
  );

endmodule

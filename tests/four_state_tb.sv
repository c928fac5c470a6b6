// Reset bench with unknown inputs
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD = 11.95;
  localparam int  OUTPUTS = 8;
  localparam int  RESET_CYCLES = 16;
  localparam int  RESET_ACTS = 8;
  localparam int  SWEEP_LIMIT = 600;
  localparam int  SETTLE_CYCLES = 32;

  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        axi_rst_n = 1'bx;
  logic        rpt_valid = 1'bx;
  logic [39:0] rpt_data = 'x;
  logic        trg_ready = 1'bx;
  logic        frame_strobe = 1'bx;
  logic        tick = 1'bx;
  logic        s_axi_awvalid = 1'bx;
  logic [11:0] s_axi_awaddr = 'x;
  logic        s_axi_wvalid = 1'bx;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0]  s_axi_wstrb = 'x;
  logic        s_axi_bready = 1'bx;
  logic        s_axi_arvalid = 1'bx;
  logic [11:0] s_axi_araddr = 'x;
  logic        s_axi_rready = 1'bx;
  logic        scan_en = 1'bx;
  logic [11:0] scan_in = 'x;
  logic        test_mode = 1'bx;

  wire         rpt_ready;
  wire         trg_valid;
  wire [31:0]  trg_data;
  wire         irq;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire [11:0]  scan_out;

  pce dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .trg_valid     (trg_valid),
    .trg_ready     (trg_ready),
    .trg_data      (trg_data),
    .frame_strobe  (frame_strobe),
    .tick          (tick),
    .irq           (irq),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .test_mode     (test_mode),
    .scan_out      (scan_out)
  );

  // Run axi_clk at half the core rate, rising with every other core edge
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      axi_clk = ~axi_clk;
      #(CORE_PERIOD);
    end
  end

  // Control outputs, in the order of the names below
  wire [OUTPUTS-1:0] control = {s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready,
                                s_axi_awready, irq, trg_valid, rpt_ready};
  string names [OUTPUTS] = '{"rpt_ready", "trg_valid", "irq", "s_axi_awready",
                             "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid"};
  localparam logic [OUTPUTS-1:0] CORE_SIDE = 8'b0000_0111;
  localparam logic [OUTPUTS-1:0] AXI_READY = 8'b0011_1000;
  localparam logic [OUTPUTS-1:0] AXI_SIDE  = 8'b1111_1000;
  localparam logic [OUTPUTS-1:0] ALL       = 8'b1111_1111;

  logic [OUTPUTS-1:0] watch = '0;
  logic [OUTPUTS-1:0] reported = '0;
  string phase = "start";
  int cycle = 0;
  int checked = 0;
  int errors = 0;

  // Check the watched outputs in the middle of every core cycle
  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    for (int k = 0; k < OUTPUTS; k++) begin
      if (watch[k]) begin
        checked++;
        if ($isunknown(control[k]) && !reported[k]) begin
          $display("four_state: FAIL %s: %s is %b at core cycle %0d", phase, names[k], control[k], cycle);
          reported[k] = 1'b1;
          errors++;
        end
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic start_phase(input string name);
    phase = name;
    reported = '0;
    $display("four_state: %s at core cycle %0d", name, cycle);
  endtask

  task automatic show(input logic [OUTPUTS-1:0] mask);
    string line = "";
    for (int k = 0; k < OUTPUTS; k++) begin
      if (mask[k]) begin
        line = {line, $sformatf(" %s=%b", names[k], control[k])};
      end
    end
    $display("four_state: %s, cycle %0d:%s", phase, cycle, line);
  endtask

  // Wait for the sweep to end, seen as rpt_ready rising
  task automatic wait_sweep();
    int count = 0;
    while (rpt_ready !== 1'b1 && count < SWEEP_LIMIT) begin
      core_cycles(1);
      count++;
    end
    if (rpt_ready !== 1'b1) begin
      $display("four_state: FAIL %s: rpt_ready is %b %0d cycles after the release", phase, rpt_ready, count);
      errors++;
    end else begin
      $display("four_state: %s: sweep ended %0d cycles after the release", phase, count);
    end
  endtask

  initial begin
    // Hold everything unknown for a few cycles
    core_cycles(4);

    // Set the mode pins for operation and park the valids and strobes
    test_mode = 1'b0;
    scan_en = 1'b0;
    rpt_valid = 1'b0;
    frame_strobe = 1'b0;
    tick = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;

    // Apply the core reset alone
    // The AXI side has not been reset yet, so its outputs and its requests to
    // the core are unknown, and the check ends with the sweep.
    start_phase("core reset");
    axi_rst_n = 1'b1;
    core_rst_n = 1'b0;
    core_cycles(RESET_ACTS);
    watch = CORE_SIDE | AXI_READY;
    core_cycles(RESET_CYCLES - RESET_ACTS);
    show(CORE_SIDE | AXI_READY);
    core_rst_n = 1'b1;
    core_cycles(4);
    watch = CORE_SIDE;
    wait_sweep();
    show(CORE_SIDE);
    watch = '0;

    // Apply the AXI reset alone
    start_phase("axi reset");
    axi_rst_n = 1'b0;
    core_cycles(RESET_ACTS);
    watch = AXI_SIDE;
    core_cycles(RESET_CYCLES - RESET_ACTS);
    show(AXI_SIDE);
    axi_rst_n = 1'b1;
    core_cycles(SETTLE_CYCLES);
    show(AXI_SIDE);
    watch = '0;

    // Apply both resets together
    start_phase("both resets");
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_cycles(RESET_ACTS);
    watch = ALL;
    core_cycles(RESET_CYCLES - RESET_ACTS);
    show(ALL);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_cycles(4);
    wait_sweep();
    core_cycles(SETTLE_CYCLES);
    show(ALL);
    watch = '0;

    if (errors != 0 || checked == 0) begin
      $display("four_state: FAIL, %0d unknown outputs in %0d checks", errors, checked);
      $fatal(1);
    end
    $display("four_state: pass, %0d checks", checked);
    $finish;
  end

endmodule

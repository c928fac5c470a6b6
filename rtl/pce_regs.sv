// Registers and pass control

module pce_regs #(
  parameter int POINTS = 512
) (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  // Reset also opens the clock gate of the settings
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_mode,

  input  logic        frame_strobe,
  input  logic        tick,
  output logic        irq,

  input  logic        axi_request,
  input  logic        axi_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // Registers are whole words, so the byte offset is ignored
  input  logic [11:0] axi_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_ack,
  output logic        axi_error,
  output logic [31:0] axi_rdata,
  input  logic        core_down,

  output logic        frame_start,
  output logic        pass_bank,
  output logic [5:0]  pass_number,
  output logic        walk_start,
  output logic        apply_tick,
  output logic        resolve_start,
  output logic        second_boundary,

  input  logic        walk_active,
  input  logic        walk_done,
  input  logic        resolve_done,
  input  logic        intake_sweep_done,
  input  logic        walker_sweep_done,
  input  logic        orderer_sweep_done,
  input  logic        pre_strobe_pending,
  input  logic        overrun,
  input  logic        trigger_sent,
  input  logic        report_accepted,
  input  logic        report_dropped,
  input  logic [1:0]  bank_busy,

  output logic [2:0]  persist,
  output logic [15:0] deg_threshold,
  output logic [3:0]  deg_seconds,
  output logic [4:0]  defect_mask,
  output logic [9:0]  wtr_unit,

  output logic        ind_tree_request,
  output logic        ind_defect_request,
  output logic        ind_timers_request,
  output logic        ind_maps_request,
  output logic        ind_state_request,
  output logic        ind_write,
  output logic [8:0]  ind_addr,
  output logic [31:0] ind_wdata,
  output logic [31:0] ind_wdata_b,
  input  logic        ind_tree_done,
  input  logic        ind_defect_done,
  input  logic        ind_timers_done,
  input  logic        ind_maps_done,
  input  logic        ind_state_done,
  input  logic [31:0] ind_tree_rdata,
  input  logic [31:0] ind_defect_rdata,
  input  logic [31:0] ind_timers_rdata,
  input  logic [31:0] ind_maps_rdata_a,
  input  logic [31:0] ind_maps_rdata_b,
  input  logic [31:0] ind_state_rdata
);

  localparam logic [31:0] VERSION = 32'h5043_0100;

  localparam logic [9:0] WORD_VERSION         = 10'h000;
  localparam logic [9:0] WORD_POINTS          = 10'h001;
  localparam logic [9:0] WORD_CONTROL         = 10'h002;
  localparam logic [9:0] WORD_STATUS          = 10'h003;
  localparam logic [9:0] WORD_IRQ_STATUS      = 10'h004;
  localparam logic [9:0] WORD_IRQ_ENABLE      = 10'h005;
  localparam logic [9:0] WORD_PERSIST         = 10'h006;
  localparam logic [9:0] WORD_DEG_THRESHOLD   = 10'h007;
  localparam logic [9:0] WORD_DEG_SECONDS     = 10'h008;
  localparam logic [9:0] WORD_SECOND_TICKS    = 10'h009;
  localparam logic [9:0] WORD_WTR_UNIT        = 10'h00A;
  localparam logic [9:0] WORD_DEFECT_MASK     = 10'h00B;
  localparam logic [9:0] WORD_FRAME_SLIP      = 10'h010;
  localparam logic [9:0] WORD_TRIGGER_OVERRUN = 10'h011;
  localparam logic [9:0] WORD_TICK_LOST       = 10'h012;
  localparam logic [9:0] WORD_DROP_COUNT      = 10'h013;
  localparam logic [9:0] WORD_PASS_COUNT      = 10'h014;
  localparam logic [9:0] WORD_REPORT_COUNT    = 10'h015;
  localparam logic [9:0] WORD_TRIGGER_COUNT   = 10'h016;
  localparam logic [9:0] WORD_PASS_CYCLES     = 10'h017;
  localparam logic [9:0] WORD_IND_COMMAND     = 10'h020;
  localparam logic [9:0] WORD_IND_DATA        = 10'h021;
  localparam logic [9:0] WORD_IND_DATA_B      = 10'h022;

  localparam logic [2:0] TARGET_TREE   = 3'd0;
  localparam logic [2:0] TARGET_DEFECT = 3'd1;
  localparam logic [2:0] TARGET_TIMERS = 3'd2;
  localparam logic [2:0] TARGET_MAPS   = 3'd3;
  localparam logic [2:0] TARGET_STATE  = 3'd4;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_WALK,
    PHASE_RESOLVE
  } phase_t;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
                                              input logic [31:0] new_value,
                                              input logic [3:0]  strobe);
    for (int i = 0; i < 4; i++) begin
      merge_bytes[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
  endfunction

  function automatic logic [15:0] saturating_increment(input logic [15:0] count,
                                                       input logic        event_seen);
    saturating_increment = count + 16'(event_seen & ~&count);
  endfunction

  logic        strobe_sample;
  logic        strobe_previous;
  logic        tick_sample;
  logic        tick_previous;
  logic        strobe_rise;
  logic        tick_rise;

  phase_t      phase;
  logic [2:0]  start_count;
  logic        pass_running;
  logic        sweep_running;
  logic        pass_done;
  logic        frame_slip;
  logic [5:0]  pass_number_latest;
  logic        pass_started;
  logic [15:0] pass_cycle_count;

  logic        tick_pending;
  logic        tick_lost;
  logic [3:0]  tick_count;
  logic [3:0]  second_ticks;
  logic [3:0]  second_ticks_effective;

  logic        control_enable;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_status;
  logic [4:0]  irq_events;
  logic [4:0]  irq_clear;

  logic [15:0] frame_slip_count;
  logic [15:0] trigger_overrun_count;
  logic [15:0] tick_lost_count;
  logic [15:0] drop_count;
  logic [31:0] pass_count;
  logic [31:0] report_count;
  logic [31:0] trigger_count;
  logic [15:0] pass_cycles;

  logic        take;
  logic        register_write;
  logic [9:0]  word;
  logic        word_mapped;
  logic        write_refused;
  logic        access_error;
  logic        write_accepted;
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic [31:0] ind_command_value;

  logic        register_clock;
  logic        register_clock_enable;

  logic        ind_busy;
  logic        ind_error;
  logic        ind_command_write;
  logic [2:0]  ind_command_target;
  logic [8:0]  ind_command_address;
  logic [31:0] ind_data;
  logic [31:0] ind_data_b;
  logic        ind_command_write_next;
  logic [2:0]  ind_command_target_next;
  logic [8:0]  ind_command_address_next;
  logic        ind_command_start;
  logic        ind_command_invalid;
  logic        ind_restricted;
  logic        ind_requested;
  logic        ind_issue;
  logic        ind_done;
  logic        ind_capture;
  logic [31:0] ind_read_data;

  // Sample strobe and tick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_sample   <= 1'b1;
      strobe_previous <= 1'b1;
      tick_sample     <= 1'b1;
      tick_previous   <= 1'b1;
    end else begin
      strobe_sample   <= frame_strobe;
      strobe_previous <= strobe_sample;
      tick_sample     <= tick;
      tick_previous   <= tick_sample;
    end
  end

  assign strobe_rise = strobe_sample & ~strobe_previous;
  assign tick_rise   = tick_sample & ~tick_previous;

  // Accept or ignore a strobe
  assign sweep_running = ~(intake_sweep_done & walker_sweep_done & orderer_sweep_done);
  assign pass_running  = phase != PHASE_IDLE;
  assign frame_start   = strobe_rise & control_enable & ~pass_running & ~sweep_running;
  assign frame_slip    = strobe_rise & (pass_running | sweep_running);

  // Number the pass
  assign pass_number = frame_start ? pass_number_latest + 6'(pass_started) : pass_number_latest;
  assign pass_bank   = pass_number[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_number_latest <= '0;
      pass_started       <= 1'b0;
    end else if (frame_start) begin
      pass_number_latest <= pass_number;
      pass_started       <= 1'b1;
    end
  end

  // Step through the pass phases
  assign pass_done = (phase == PHASE_RESOLVE) & resolve_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= PHASE_IDLE;
      start_count   <= '0;
      walk_start    <= 1'b0;
      resolve_start <= 1'b0;
    end else begin
      walk_start    <= 1'b0;
      resolve_start <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (frame_start) begin
            phase       <= PHASE_START;
            start_count <= 3'd1;
          end
        end
        PHASE_START: begin
          if (start_count != 3'd7) begin
            start_count <= start_count + 3'd1;
          end else if (!pre_strobe_pending && !(ind_requested && ind_restricted)) begin
            phase      <= PHASE_WALK;
            walk_start <= 1'b1;
          end
        end
        PHASE_WALK: begin
          if (walk_done) begin
            phase         <= PHASE_RESOLVE;
            resolve_start <= 1'b1;
          end
        end
        default: begin
          if (resolve_done) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // Count the pass cycles
  // The count starts at 1 in the frame_start cycle, so the stored figure
  // reaches the edge that ends the resolve_done cycle, where the orderer
  // writes the last group state word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycle_count <= '0;
      pass_cycles      <= '0;
    end else begin
      if (frame_start) begin
        pass_cycle_count <= 16'd1;
      end else if (pass_running) begin
        pass_cycle_count <= saturating_increment(pass_cycle_count, 1'b1);
      end
      if (pass_done) begin
        pass_cycles <= saturating_increment(pass_cycle_count, 1'b1);
      end
    end
  end

  // Latch the tick for the next pass
  assign tick_lost = tick_rise & tick_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_pending <= 1'b0;
      apply_tick   <= 1'b0;
    end else begin
      if (frame_start) begin
        tick_pending <= 1'b0;
        apply_tick   <= tick_pending | tick_rise;
      end else if (tick_rise) begin
        tick_pending <= 1'b1;
      end
    end
  end

  // Count ticks per second
  assign second_ticks_effective = (second_ticks == 4'd0) ? 4'd1 : second_ticks;
  assign second_boundary        = tick_rise & ({1'b0, tick_count} + 5'd1 >= {1'b0, second_ticks_effective});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else if (second_boundary) begin
      tick_count <= '0;
    end else if (tick_rise) begin
      tick_count <= tick_count + 4'd1;
    end
  end

  // Decode the register access
  assign take           = axi_request & ~axi_ack & ~core_down;
  assign register_write = take & axi_write;
  assign word           = axi_addr[11:2];

  always_comb begin
    case (word)
      WORD_VERSION,
      WORD_POINTS,
      WORD_CONTROL,
      WORD_STATUS,
      WORD_IRQ_STATUS,
      WORD_IRQ_ENABLE,
      WORD_PERSIST,
      WORD_DEG_THRESHOLD,
      WORD_DEG_SECONDS,
      WORD_SECOND_TICKS,
      WORD_WTR_UNIT,
      WORD_DEFECT_MASK,
      WORD_FRAME_SLIP,
      WORD_TRIGGER_OVERRUN,
      WORD_TICK_LOST,
      WORD_DROP_COUNT,
      WORD_PASS_COUNT,
      WORD_REPORT_COUNT,
      WORD_TRIGGER_COUNT,
      WORD_PASS_CYCLES,
      WORD_IND_COMMAND,
      WORD_IND_DATA,
      WORD_IND_DATA_B: word_mapped = 1'b1;
      default:         word_mapped = 1'b0;
    endcase
  end

  // Refuse indirect registers while a command runs
  assign write_refused  = ind_busy & (word == WORD_IND_COMMAND || word == WORD_IND_DATA || word == WORD_IND_DATA_B);
  assign access_error   = ~word_mapped | (axi_write & write_refused);
  assign write_accepted = register_write & ~access_error;

  // Assemble the read value
  assign status_value = {24'd0,
                         ind_busy,
                         tick_pending,
                         bank_busy,
                         phase == PHASE_RESOLVE,
                         walk_active,
                         pass_running,
                         sweep_running};

  assign ind_command_value = {ind_command_write,
                              ind_busy,
                              ind_error,
                              2'd0,
                              ind_command_target,
                              15'd0,
                              ind_command_address};

  always_comb begin
    case (word)
      WORD_VERSION:         read_value = VERSION;
      WORD_POINTS:          read_value = 32'(POINTS);
      WORD_CONTROL:         read_value = {31'd0, control_enable};
      WORD_STATUS:          read_value = status_value;
      WORD_IRQ_STATUS:      read_value = {27'd0, irq_status};
      WORD_IRQ_ENABLE:      read_value = {27'd0, irq_enable};
      WORD_PERSIST:         read_value = {29'd0, persist};
      WORD_DEG_THRESHOLD:   read_value = {16'd0, deg_threshold};
      WORD_DEG_SECONDS:     read_value = {28'd0, deg_seconds};
      WORD_SECOND_TICKS:    read_value = {28'd0, second_ticks};
      WORD_WTR_UNIT:        read_value = {22'd0, wtr_unit};
      WORD_DEFECT_MASK:     read_value = {27'd0, defect_mask};
      WORD_FRAME_SLIP:      read_value = {16'd0, frame_slip_count};
      WORD_TRIGGER_OVERRUN: read_value = {16'd0, trigger_overrun_count};
      WORD_TICK_LOST:       read_value = {16'd0, tick_lost_count};
      WORD_DROP_COUNT:      read_value = {16'd0, drop_count};
      WORD_PASS_COUNT:      read_value = pass_count;
      WORD_REPORT_COUNT:    read_value = report_count;
      WORD_TRIGGER_COUNT:   read_value = trigger_count;
      WORD_PASS_CYCLES:     read_value = {16'd0, pass_cycles};
      WORD_IND_COMMAND:     read_value = ind_command_value;
      WORD_IND_DATA:        read_value = ind_data;
      WORD_IND_DATA_B:      read_value = ind_data_b;
      default:              read_value = '0;
    endcase
  end

  // Acknowledge the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_ack   <= 1'b0;
      axi_error <= 1'b0;
      axi_rdata <= '0;
    end else if (take) begin
      axi_ack   <= 1'b1;
      axi_error <= access_error;
      if (!axi_write) begin
        axi_rdata <= read_value;
      end
    end else if (!axi_request) begin
      axi_ack <= 1'b0;
    end
  end

  // Gate the clock of the settings
  // The gate also opens during reset, so that simulation models that clear a
  // flop only on a clock or reset edge see a clock edge while reset is low.
  assign register_clock_enable = register_write | ind_capture | ~rst_n;

  pce_clock_gate u_register_clock_gate (
    .clk       (clk),
    .enable    (register_clock_enable),
    .test_mode (test_mode),
    .gated_clk (register_clock)
  );

  // Write the settings
  assign ind_command_write_next   = axi_wstrb[3] ? axi_wdata[31] : ind_command_write;
  assign ind_command_target_next  = axi_wstrb[3] ? axi_wdata[26:24] : ind_command_target;
  assign ind_command_address_next = {axi_wstrb[1] ? axi_wdata[8] : ind_command_address[8],
                                     axi_wstrb[0] ? axi_wdata[7:0] : ind_command_address[7:0]};

  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      control_enable      <= 1'b0;
      irq_enable          <= '0;
      persist             <= 3'd3;
      deg_threshold       <= '0;
      deg_seconds         <= 4'd7;
      second_ticks        <= 4'd10;
      wtr_unit            <= 10'd600;
      defect_mask         <= 5'h1F;
      ind_command_write   <= 1'b0;
      ind_command_target  <= '0;
      ind_command_address <= '0;
      ind_data            <= '0;
      ind_data_b          <= '0;
    end else begin
      if (write_accepted) begin
        case (word)
          WORD_CONTROL: begin
            if (axi_wstrb[0]) control_enable <= axi_wdata[0];
          end
          WORD_IRQ_ENABLE: begin
            if (axi_wstrb[0]) irq_enable <= axi_wdata[4:0];
          end
          WORD_PERSIST: begin
            if (axi_wstrb[0]) persist <= axi_wdata[2:0];
          end
          WORD_DEG_THRESHOLD: begin
            if (axi_wstrb[0]) deg_threshold[7:0]  <= axi_wdata[7:0];
            if (axi_wstrb[1]) deg_threshold[15:8] <= axi_wdata[15:8];
          end
          WORD_DEG_SECONDS: begin
            if (axi_wstrb[0]) deg_seconds <= axi_wdata[3:0];
          end
          WORD_SECOND_TICKS: begin
            if (axi_wstrb[0]) second_ticks <= axi_wdata[3:0];
          end
          WORD_WTR_UNIT: begin
            if (axi_wstrb[0]) wtr_unit[7:0] <= axi_wdata[7:0];
            if (axi_wstrb[1]) wtr_unit[9:8] <= axi_wdata[9:8];
          end
          WORD_DEFECT_MASK: begin
            if (axi_wstrb[0]) defect_mask <= axi_wdata[4:0];
          end
          WORD_IND_COMMAND: begin
            ind_command_write   <= ind_command_write_next;
            ind_command_target  <= ind_command_target_next;
            ind_command_address <= ind_command_address_next;
          end
          WORD_IND_DATA: begin
            ind_data <= merge_bytes(ind_data, axi_wdata, axi_wstrb);
          end
          WORD_IND_DATA_B: begin
            ind_data_b <= merge_bytes(ind_data_b, axi_wdata, axi_wstrb);
          end
          default: begin
          end
        endcase
      end

      if (ind_capture) begin
        ind_data <= ind_read_data;
        if (ind_command_target == TARGET_MAPS) begin
          ind_data_b <= ind_maps_rdata_b;
        end
      end
    end
  end

  // Start an indirect command
  assign ind_command_start   = write_accepted & (word == WORD_IND_COMMAND) & axi_wstrb[3];
  assign ind_command_invalid = (ind_command_target_next > TARGET_STATE)
                             | ((ind_command_target_next == TARGET_MAPS || ind_command_target_next == TARGET_STATE)
                                & ind_command_address_next[8]);

  // Hold back writes and walker or map reads until the pass is over
  assign ind_restricted = ind_command_write
                        | (ind_command_target == TARGET_TREE)
                        | (ind_command_target == TARGET_TIMERS)
                        | (ind_command_target == TARGET_MAPS);
  assign ind_requested  = ind_tree_request | ind_defect_request | ind_timers_request
                        | ind_maps_request | ind_state_request;
  assign ind_issue      = ind_busy & ~ind_requested & ~sweep_running & ~(ind_restricted & pass_running);
  assign ind_done       = (ind_tree_request & ind_tree_done)
                        | (ind_defect_request & ind_defect_done)
                        | (ind_timers_request & ind_timers_done)
                        | (ind_maps_request & ind_maps_done)
                        | (ind_state_request & ind_state_done);
  assign ind_capture    = ind_done & ~ind_command_write;

  always_comb begin
    case (ind_command_target)
      TARGET_TREE:   ind_read_data = ind_tree_rdata;
      TARGET_DEFECT: ind_read_data = ind_defect_rdata;
      TARGET_TIMERS: ind_read_data = ind_timers_rdata;
      TARGET_MAPS:   ind_read_data = ind_maps_rdata_a;
      default:       ind_read_data = ind_state_rdata;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ind_busy           <= 1'b0;
      ind_error          <= 1'b0;
      ind_tree_request   <= 1'b0;
      ind_defect_request <= 1'b0;
      ind_timers_request <= 1'b0;
      ind_maps_request   <= 1'b0;
      ind_state_request  <= 1'b0;
    end else begin
      if (ind_command_start) begin
        ind_busy  <= ~ind_command_invalid;
        ind_error <= ind_command_invalid;
      end

      if (ind_issue) begin
        ind_tree_request   <= ind_command_target == TARGET_TREE;
        ind_defect_request <= ind_command_target == TARGET_DEFECT;
        ind_timers_request <= ind_command_target == TARGET_TIMERS;
        ind_maps_request   <= ind_command_target == TARGET_MAPS;
        ind_state_request  <= ind_command_target == TARGET_STATE;
      end

      if (ind_done) begin
        ind_busy           <= 1'b0;
        ind_tree_request   <= 1'b0;
        ind_defect_request <= 1'b0;
        ind_timers_request <= 1'b0;
        ind_maps_request   <= 1'b0;
        ind_state_request  <= 1'b0;
      end
    end
  end

  assign ind_write   = ind_command_write;
  assign ind_addr    = ind_command_address;
  assign ind_wdata   = ind_data;
  assign ind_wdata_b = ind_data_b;

  // Raise interrupt events
  assign irq_events = {pass_done, report_dropped, tick_lost, overrun, frame_slip};
  assign irq_clear  = (write_accepted && word == WORD_IRQ_STATUS && axi_wstrb[0]) ? axi_wdata[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // Count events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_slip_count      <= '0;
      trigger_overrun_count <= '0;
      tick_lost_count       <= '0;
      drop_count            <= '0;
      pass_count            <= '0;
      report_count          <= '0;
      trigger_count         <= '0;
    end else begin
      frame_slip_count      <= saturating_increment(frame_slip_count, frame_slip);
      trigger_overrun_count <= saturating_increment(trigger_overrun_count, overrun);
      tick_lost_count       <= saturating_increment(tick_lost_count, tick_lost);
      drop_count            <= saturating_increment(drop_count, report_dropped);
      pass_count            <= pass_count + 32'(pass_done);
      report_count          <= report_count + 32'(report_accepted);
      trigger_count         <= trigger_count + 32'(trigger_sent);
    end
  end

endmodule

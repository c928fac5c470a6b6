// Defect report intake

module pce_intake #(
  parameter int POINTS = 512
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rpt_valid,
  output logic        rpt_ready,
  // Report bits 25:8 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] rpt_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        frame_start,
  input  logic        second_boundary,

  input  logic [2:0]  persist,
  input  logic [15:0] deg_threshold,
  input  logic [3:0]  deg_seconds,
  input  logic [4:0]  defect_mask,

  input  logic        walk_active,
  input  logic        defect_read_enable,
  input  logic [8:0]  defect_read_point,
  input  logic [8:0]  late_query_point,
  output logic        late_flag,

  output logic        defect_enable,
  output logic        defect_write,
  output logic [3:0]  defect_byte_mask,
  output logic [8:0]  defect_addr,
  output logic [31:0] defect_wdata,
  input  logic [31:0] defect_rdata,

  output logic        defect_read_port_enable,
  output logic [8:0]  defect_read_port_addr,
  // Defect word bits 3:0 are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] defect_read_port_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        ind_request,
  input  logic        ind_write,
  input  logic [8:0]  ind_addr,
  input  logic [31:0] ind_wdata,
  output logic        ind_done,
  output logic [31:0] ind_rdata,

  output logic        pre_strobe_pending,
  output logic        sweep_done,
  output logic        report_accepted,
  output logic        report_dropped
);

  localparam int WORDS = 512;

  // Define the pipeline records
  typedef struct packed {
    logic [8:0] point;
    logic [4:0] defects;
    logic [7:0] blocks;
    logic       tag;
  } report_t;

  typedef struct packed {
    logic [8:0] point;
    logic       raw_sf;
    logic [7:0] blocks;
    logic       tag;
    logic       from_port0;
    logic       boundary;
  } stage_t;

  typedef struct packed {
    logic [8:0]  point;
    logic        tag;
    logic        flag_clear;
    logic        previous_sf;
    logic [1:0]  old;
    logic        sf;
    logic [2:0]  persist;
    logic        sd;
    logic [3:0]  run;
    logic        count_valid;
    logic        close_second;
    logic        bad_second;
    logic [15:0] errored;
  } result_t;

  // Hold word bits 31:4 with sf_old/sd_old as read
  typedef struct packed {
    logic [8:0]  point;
    logic [27:0] word;
    logic [1:0]  previous;
    logic        tag;
    logic        flag_clear;
  } update_t;

  // Track the pass parity
  // Every report is tagged with the parity of its handshake cycle. It is late when its tag
  // equals the parity at its write, which keeps a report accepted before a strobe on time.
  logic frame_parity;
  logic strobe_seen;
  logic current_parity;
  logic after_first_strobe;

  assign current_parity = frame_parity ^ frame_start;
  assign after_first_strobe = strobe_seen | frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_parity <= 1'b0;
      strobe_seen <= 1'b0;
    end else if (frame_start) begin
      frame_parity <= ~frame_parity;
      strobe_seen <= 1'b1;
    end
  end

  // Clear the defect state after reset
  logic [8:0] sweep_address;
  logic       sweep_done_next;

  assign sweep_done_next = sweep_done | (&sweep_address);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_address <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + 9'd1;
      sweep_done <= sweep_done_next;
    end
  end

  // Buffer incoming reports
  report_t [1:0] buffer_entry;
  logic [1:0]    buffer_valid;
  logic [1:0]    buffer_valid_next;
  logic          buffer_write_index;
  logic          buffer_read_index;
  report_t       head;
  logic          head_valid;
  logic          push;
  logic          pop;

  assign push = rpt_valid & rpt_ready;
  assign head = buffer_entry[buffer_read_index];
  assign head_valid = buffer_valid[buffer_read_index];

  always_comb begin
    buffer_valid_next = buffer_valid;
    if (pop) begin
      buffer_valid_next[buffer_read_index] = 1'b0;
    end
    if (push) begin
      buffer_valid_next[buffer_write_index] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_entry <= '0;
      buffer_valid <= '0;
      buffer_write_index <= 1'b0;
      buffer_read_index <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      if (push) begin
        buffer_entry[buffer_write_index] <= '{
          point:   rpt_data[39:31],
          defects: rpt_data[30:26],
          blocks:  rpt_data[7:0],
          tag:     current_parity
        };
        buffer_write_index <= ~buffer_write_index;
      end
      if (pop) begin
        buffer_read_index <= ~buffer_read_index;
      end
    end
  end

  // Declare the pipeline stages
  stage_t        stage1;
  stage_t        stage2;
  result_t       stage3;
  logic          stage1_valid;
  logic          stage2_valid;
  logic          stage3_valid;
  update_t [1:0] update;
  logic [1:0]    update_valid;

  // Choose a slot to write back
  // A slot whose point the walker reads in this cycle waits. With both slots full one of
  // them is always writable, because the walker reads a single address per cycle.
  logic [1:0] update_writable;
  logic       update_write;
  logic       write_index;
  update_t    written;
  logic       written_late;
  logic [1:0] written_old;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      update_writable[i] = update_valid[i]
                         & ~(defect_read_enable & (update[i].point == defect_read_point));
    end
  end

  assign update_write = |update_writable;
  assign write_index = ~update_writable[0];
  assign written = update[write_index];
  assign written_late = after_first_strobe & (written.tag == current_parity);
  assign written_old = (written_late & written.flag_clear) ? written.previous : written.word[25:24];

  // Decide the next read
  // The walker owns port 1 in any cycle it reads, even outside walk_active.
  logic walker_owns_read_port;
  logic head_in_range;
  logic hazard;
  logic head_clear;
  logic issue;
  logic drop;

  assign walker_owns_read_port = walk_active | defect_read_enable;
  assign head_in_range = 10'(head.point) < 10'(POINTS);

  assign hazard = (stage1_valid & (stage1.point == head.point))
                | (stage2_valid & (stage2.point == head.point))
                | (stage3_valid & (stage3.point == head.point))
                | (update_valid[0] & (update[0].point == head.point))
                | (update_valid[1] & (update[1].point == head.point));

  assign drop = head_valid & ~head_in_range;
  assign head_clear = head_valid & head_in_range & ~hazard;
  assign issue = head_clear & ~(walker_owns_read_port & update_write);
  assign pop = issue | drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1 <= '{
        point:      head.point,
        raw_sf:     |(head.defects & defect_mask),
        blocks:     head.blocks,
        tag:        head.tag,
        from_port0: walker_owns_read_port,
        boundary:   second_boundary
      };
      stage1_valid <= issue;
      stage2 <= '{
        point:      stage1.point,
        raw_sf:     stage1.raw_sf,
        blocks:     stage1.blocks,
        tag:        stage1.tag,
        from_port0: stage1.from_port0,
        boundary:   stage1.boundary | second_boundary
      };
      stage2_valid <= stage1_valid;
    end
  end

  // Keep the late and second flags
  logic [POINTS-1:0] late_flags;
  logic [POINTS-1:0] second_flags;
  logic [WORDS-1:0]  late_table;
  logic [WORDS-1:0]  second_table;
  logic              late_set;

  assign late_set = update_write & written_late;
  assign late_table = WORDS'(late_flags);
  assign second_table = WORDS'(second_flags);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_flags <= '0;
      second_flags <= '0;
    end else begin
      late_flags <= (late_set ? (POINTS'(1) << written.point) : '0)
                  | (late_flags & ~{POINTS{frame_start}});
      second_flags <= (stage2_valid ? (POINTS'(1) << stage2.point) : '0)
                    | (second_flags & ~{POINTS{second_boundary}});
    end
  end

  // Select one flag in each group of 64
  function automatic logic [7:0] flag_column(input logic [WORDS-1:0] flags, input logic [5:0] row);
    for (int group = 0; group < 8; group++) begin
      flag_column[group] = flags[group * 64 + int'(row)];
    end
  endfunction

  // Look up flags in two stages
  logic [7:0] walker_late_column;
  logic [2:0] walker_late_group;
  logic [7:0] intake_late_column;
  logic [7:0] intake_second_column;
  logic       stage2_late;
  logic       stage2_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walker_late_column <= '0;
      walker_late_group <= '0;
      late_flag <= 1'b0;
      intake_late_column <= '0;
      intake_second_column <= '0;
      stage2_late <= 1'b0;
      stage2_second <= 1'b0;
    end else begin
      walker_late_column <= flag_column(late_table, late_query_point[5:0]);
      walker_late_group <= late_query_point[8:6];
      late_flag <= walker_late_column[walker_late_group];
      intake_late_column <= flag_column(late_table, head.point[5:0]);
      intake_second_column <= flag_column(second_table, head.point[5:0]);
      stage2_late <= intake_late_column[stage1.point[8:6]];
      stage2_second <= intake_second_column[stage1.point[8:6]];
    end
  end

  // Filter persistence and add blocks
  // A boundary after the second flag was sampled still closes the second. The flag is set
  // at the end of this stage and the set wins over a boundary in the same cycle.
  logic [31:4] current;
  logic        same_second;
  logic [2:0]  persist_limit;
  logic [3:0]  persist_step;
  logic [16:0] errored_sum;
  logic        next_sf;
  logic [2:0]  next_persist;

  assign current = stage2.from_port0 ? defect_rdata[31:4] : defect_read_port_data[31:4];
  assign same_second = stage2_second & ~stage2.boundary & ~second_boundary;
  assign persist_limit = (persist == 3'd0) ? 3'd1 : persist;
  assign persist_step = {1'b0, current[27:25]} + 4'd1;
  assign errored_sum = {1'b0, current[19:4]} + {9'd0, stage2.blocks};

  always_comb begin
    next_sf = current[31];
    next_persist = 3'd0;
    if (stage2.raw_sf != current[31]) begin
      if (persist_step >= {1'b0, persist_limit}) begin
        next_sf = ~current[31];
      end else begin
        next_persist = persist_step[2:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3 <= '0;
      stage3_valid <= 1'b0;
    end else begin
      stage3 <= '{
        point:        stage2.point,
        tag:          stage2.tag,
        flag_clear:   ~stage2_late,
        previous_sf:  current[31],
        old:          current[29:28],
        sf:           next_sf,
        persist:      next_persist,
        sd:           current[30],
        run:          current[24:21],
        count_valid:  current[20] | ~same_second,
        close_second: current[20] & ~same_second,
        bad_second:   (deg_threshold != 16'd0) & (current[19:4] >= deg_threshold),
        errored:      same_second ? (errored_sum[16] ? 16'hFFFF : errored_sum[15:0])
                                  : {8'd0, stage2.blocks}
      };
      stage3_valid <= stage2_valid;
    end
  end

  // Count bad and good seconds
  logic [3:0] degrade_limit;
  logic [4:0] run_step;
  logic       next_sd;
  logic [3:0] next_run;

  assign degrade_limit = (deg_seconds == 4'd0) ? 4'd1 : deg_seconds;
  assign run_step = {1'b0, stage3.run} + 5'd1;

  always_comb begin
    next_sd = stage3.sd;
    next_run = stage3.run;
    if (stage3.close_second) begin
      next_run = 4'd0;
      if (stage3.sd ^ stage3.bad_second) begin
        if (run_step >= {1'b0, degrade_limit}) begin
          next_sd = ~stage3.sd;
        end else begin
          next_run = run_step[3:0];
        end
      end
    end
  end

  // Load the update slots
  logic       load_index;
  logic [1:0] update_valid_next;

  assign load_index = update_valid[0] & ~(update_write & ~write_index);

  always_comb begin
    update_valid_next = update_valid;
    if (update_write) begin
      update_valid_next[write_index] = 1'b0;
    end
    if (stage3_valid) begin
      update_valid_next[load_index] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= '0;
      update_valid <= '0;
    end else begin
      update_valid <= update_valid_next;
      if (stage3_valid) begin
        update[load_index] <= '{
          point:      stage3.point,
          word:       {stage3.sf, next_sd, stage3.old, stage3.persist, next_run,
                       stage3.count_valid, stage3.errored},
          previous:   {stage3.previous_sf, stage3.sd},
          tag:        stage3.tag,
          flag_clear: stage3.flag_clear
        };
      end
    end
  end

  // Serve indirect accesses
  logic pipeline_empty;
  logic indirect_waiting;
  logic indirect_reading;
  logic indirect_start;
  logic indirect_access;
  logic indirect_busy_next;

  assign pipeline_empty = ~|buffer_valid & ~stage1_valid & ~stage2_valid & ~stage3_valid
                        & ~|update_valid;
  assign indirect_start = ind_request & ~indirect_waiting & ~indirect_reading & ~ind_done;
  assign indirect_access = indirect_waiting & pipeline_empty & sweep_done;
  assign indirect_busy_next = indirect_start
                            | (indirect_waiting & ~indirect_access)
                            | (indirect_access & ~ind_write);
  assign ind_rdata = defect_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      indirect_waiting <= 1'b0;
      indirect_reading <= 1'b0;
      ind_done <= 1'b0;
    end else begin
      indirect_waiting <= indirect_start | (indirect_waiting & ~indirect_access);
      indirect_reading <= indirect_access & ~ind_write;
      ind_done <= (indirect_access & ind_write) | indirect_reading;
    end
  end

  // Drive defect state port 0
  // The sf_old choice is made here, not at the compute, because a strobe can arrive while
  // a write waits for the walker.
  always_comb begin
    defect_enable = 1'b0;
    defect_write = 1'b0;
    defect_addr = head.point;
    defect_wdata = '0;
    if (!sweep_done) begin
      defect_enable = 1'b1;
      defect_write = 1'b1;
      defect_addr = sweep_address;
    end else if (update_write) begin
      defect_enable = 1'b1;
      defect_write = 1'b1;
      defect_addr = written.point;
      defect_wdata = {written.word[27:26], written_old, written.word[23:0], 4'd0};
    end else if (indirect_access) begin
      defect_enable = 1'b1;
      defect_write = ind_write;
      defect_addr = ind_addr;
      defect_wdata = ind_wdata;
    end else if (issue & walker_owns_read_port) begin
      defect_enable = 1'b1;
    end
  end

  assign defect_byte_mask = 4'b1111;

  // Drive defect state port 1
  assign defect_read_port_enable = defect_read_enable | (head_clear & ~walker_owns_read_port);
  assign defect_read_port_addr = defect_read_enable ? defect_read_point : head.point;

  // Register ready and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_ready <= 1'b0;
      report_accepted <= 1'b0;
      report_dropped <= 1'b0;
    end else begin
      rpt_ready <= sweep_done_next & ~indirect_busy_next & ~&buffer_valid_next;
      report_accepted <= push;
      report_dropped <= drop;
    end
  end

  // Flag reports of the latest pass in flight
  always_comb begin
    pre_strobe_pending = 1'b0;
    for (int i = 0; i < 2; i++) begin
      pre_strobe_pending |= buffer_valid[i] & (buffer_entry[i].tag ^ current_parity);
      pre_strobe_pending |= update_valid[i] & (update[i].tag ^ current_parity);
    end
    pre_strobe_pending |= stage1_valid & (stage1.tag ^ current_parity);
    pre_strobe_pending |= stage2_valid & (stage2.tag ^ current_parity);
    pre_strobe_pending |= stage3_valid & (stage3.tag ^ current_parity);
  end

endmodule

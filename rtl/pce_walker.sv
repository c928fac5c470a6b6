// Walker of the containment tree
module pce_walker #(
  parameter int POINTS = 512
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        walk_start,
  input  logic        apply_tick,
  input  logic [9:0]  wtr_unit,
  output logic        walk_active,
  output logic        walk_done,
  output logic        sweep_done,
  output logic        tree_enable,
  output logic        tree_write,
  output logic [8:0]  tree_addr,
  output logic [31:0] tree_wdata,
  input  logic [31:0] tree_rdata,
  output logic        timers_enable,
  output logic        timers_write,
  output logic [8:0]  timers_addr,
  output logic [31:0] timers_wdata,
  input  logic [31:0] timers_rdata,
  output logic        timers_read_enable,
  output logic [8:0]  timers_read_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Low bits of both words are not used by the walker
  input  logic [31:0] timers_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        defect_read_enable,
  output logic [8:0]  defect_read_point,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] defect_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  late_query_point,
  input  logic        late_flag,
  output logic        status_write_enable,
  output logic [8:0]  status_write_point,
  output logic [3:0]  status_write_status,
  output logic [8:0]  parent_point,
  input  logic        parent_sf_server,
  input  logic        ind_tree_request,
  input  logic        ind_timers_request,
  input  logic        ind_write,
  input  logic [8:0]  ind_addr,
  input  logic [31:0] ind_wdata,
  output logic        ind_tree_done,
  output logic        ind_timers_done,
  output logic [31:0] ind_rdata
);

  localparam logic [8:0] LAST_POSITION = 9'(POINTS - 1);

  // Parent sources, one-hot
  localparam int FROM_ARRAY   = 0;
  localparam int FROM_STATUS  = 1;
  localparam int FROM_BYPASS1 = 2;
  localparam int FROM_BYPASS2 = 3;

  logic       reading;
  logic [8:0] position;
  logic       read_last;
  logic       sweeping;

  // Count positions, or sweep addresses after reset
  assign read_last = position == LAST_POSITION;
  assign sweeping  = !sweep_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position   <= '0;
      reading    <= 1'b0;
      sweep_done <= 1'b0;
    end else if (sweeping) begin
      position   <= position + 1'b1;
      sweep_done <= &position;
    end else if (walk_start) begin
      reading <= 1'b1;
    end else if (reading) begin
      position <= read_last ? '0 : position + 1'b1;
      reading  <= !read_last;
    end
  end

  // Track the tree word in flight
  logic wait_active;
  logic wait_last;
  logic decode_active;
  logic decode_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_active   <= 1'b0;
      wait_last     <= 1'b0;
      decode_active <= 1'b0;
      decode_last   <= 1'b0;
    end else begin
      wait_active   <= reading;
      wait_last     <= reading && read_last;
      decode_active <= wait_active;
      decode_last   <= wait_last;
    end
  end

  // Decode the tree word
  logic       entry_valid;
  logic [8:0] entry_point;
  logic [8:0] entry_parent;
  logic [6:0] entry_holdoff;
  logic [5:0] entry_wtr;

  assign entry_valid   = decode_active && tree_rdata[31];
  assign entry_point   = tree_rdata[30:22];
  assign entry_parent  = tree_rdata[21:13];
  assign entry_holdoff = tree_rdata[12:6];
  assign entry_wtr     = tree_rdata[5:0];

  // Start the reads of the point
  assign parent_point       = entry_parent;
  assign defect_read_enable = entry_valid;
  assign defect_read_point  = entry_point;
  assign late_query_point   = entry_point;
  assign timers_read_enable = entry_valid;
  assign timers_read_addr   = entry_point;

  // Compare the parent with the points in flight
  // The array sample taken in this cycle misses the statuses of the three
  // positions ahead, including the one written at the end of this cycle.
  logic       lookup_valid;
  logic       lookup_last;
  logic [8:0] lookup_point;
  logic [6:0] lookup_holdoff;
  logic [5:0] lookup_wtr;
  logic [3:0] lookup_select;
  logic       compute_valid;
  logic       compute_last;
  logic [8:0] compute_point;
  logic [6:0] compute_holdoff;
  logic [5:0] compute_wtr;
  logic [3:0] compute_select;
  logic       is_root;
  logic       near_one;
  logic       near_two;
  logic       near_three;
  logic [3:0] entry_select;

  assign is_root    = entry_parent == entry_point;
  assign near_one   = lookup_valid && entry_parent == lookup_point;
  assign near_two   = compute_valid && entry_parent == compute_point;
  assign near_three = status_write_enable && entry_parent == status_write_point;

  always_comb begin
    entry_select = '0;
    if (!is_root) begin
      if (near_one) begin
        entry_select[FROM_STATUS] = 1'b1;
      end else if (near_two) begin
        entry_select[FROM_BYPASS1] = 1'b1;
      end else if (near_three) begin
        entry_select[FROM_BYPASS2] = 1'b1;
      end else begin
        entry_select[FROM_ARRAY] = 1'b1;
      end
    end
  end

  // Advance the lookup and compute stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid    <= 1'b0;
      lookup_last     <= 1'b0;
      lookup_point    <= '0;
      lookup_holdoff  <= '0;
      lookup_wtr      <= '0;
      lookup_select   <= '0;
      compute_valid   <= 1'b0;
      compute_last    <= 1'b0;
      compute_point   <= '0;
      compute_holdoff <= '0;
      compute_wtr     <= '0;
      compute_select  <= '0;
    end else begin
      lookup_valid    <= entry_valid;
      lookup_last     <= decode_last;
      lookup_point    <= entry_point;
      lookup_holdoff  <= entry_holdoff;
      lookup_wtr      <= entry_wtr;
      lookup_select   <= entry_select;
      compute_valid   <= lookup_valid;
      compute_last    <= lookup_last;
      compute_point   <= lookup_point;
      compute_holdoff <= lookup_holdoff;
      compute_wtr     <= lookup_wtr;
      compute_select  <= lookup_select;
    end
  end

  // Select the parent's server fail
  logic bypass_one;
  logic bypass_two;
  logic parent_server;
  logic own_sf;
  logic own_sd;
  logic sf_server;
  logic [1:0] level;

  assign parent_server = (compute_select[FROM_ARRAY] && parent_sf_server)
                       | (compute_select[FROM_STATUS] && status_write_status[3])
                       | (compute_select[FROM_BYPASS1] && bypass_one)
                       | (compute_select[FROM_BYPASS2] && bypass_two);

  // Take the old defects of a point with a late report
  assign own_sf    = late_flag ? defect_read_data[29] : defect_read_data[31];
  assign own_sd    = late_flag ? defect_read_data[28] : defect_read_data[30];
  assign sf_server = own_sf || parent_server;
  assign level     = sf_server ? 2'd2 : {1'b0, own_sd};

  // Unpack the stored timers
  logic [1:0] reported;
  logic       holdoff_running;
  logic [6:0] holdoff_count;
  logic       wtr_running;
  logic [5:0] wtr_units;
  logic [9:0] wtr_sub;
  logic [9:0] unit_last;

  assign reported        = timers_read_data[31:30];
  assign holdoff_running = timers_read_data[29];
  assign holdoff_count   = timers_read_data[28:22];
  assign wtr_running     = timers_read_data[21];
  assign wtr_units       = timers_read_data[20:15];
  assign wtr_sub         = timers_read_data[14:5];
  assign unit_last       = (wtr_unit == '0) ? '0 : wtr_unit - 1'b1;

  // Update hold-off and wait-to-restore
  logic [1:0] next_reported;
  logic       next_holdoff_running;
  logic [6:0] next_holdoff_count;
  logic       next_wtr_running;
  logic [5:0] next_wtr_units;
  logic [9:0] next_wtr_sub;

  always_comb begin
    next_reported        = reported;
    next_holdoff_running = holdoff_running;
    next_holdoff_count   = holdoff_count;
    next_wtr_running     = wtr_running;
    next_wtr_units       = wtr_units;
    next_wtr_sub         = wtr_sub;

    if (level < reported) begin
      // Lower the level at once
      next_reported        = level;
      next_holdoff_running = 1'b0;
      if (level == 2'd0 && compute_wtr != '0) begin
        next_wtr_running = 1'b1;
        next_wtr_units   = compute_wtr;
        next_wtr_sub     = '0;
      end
    end else if (level > reported) begin
      // Raise the level after the hold-off
      next_wtr_running = 1'b0;
      if (compute_holdoff == '0) begin
        next_reported = level;
      end else if (!holdoff_running) begin
        next_holdoff_running = 1'b1;
        next_holdoff_count   = compute_holdoff;
      end else if (apply_tick) begin
        if (holdoff_count == '0) begin
          next_reported        = level;
          next_holdoff_running = 1'b0;
        end else begin
          next_holdoff_count = holdoff_count - 1'b1;
        end
      end
    end else begin
      // Count the wait-to-restore
      next_holdoff_running = 1'b0;
      if (wtr_running && apply_tick) begin
        if (wtr_sub == '0) begin
          if (wtr_units == '0) begin
            next_wtr_running = 1'b0;
          end else begin
            next_wtr_units = wtr_units - 1'b1;
            next_wtr_sub   = unit_last;
          end
        end else begin
          next_wtr_sub = wtr_sub - 1'b1;
        end
      end
    end
  end

  // Register the status and the timers word
  logic [26:0] writeback_word;
  logic        write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_write_enable <= 1'b0;
      status_write_point  <= '0;
      status_write_status <= '0;
      writeback_word      <= '0;
      write_last          <= 1'b0;
      bypass_one          <= 1'b0;
      bypass_two          <= 1'b0;
    end else begin
      status_write_enable <= compute_valid;
      status_write_point  <= compute_point;
      status_write_status <= {sf_server, next_reported == 2'd2, next_reported == 2'd1, next_wtr_running};
      writeback_word      <= {next_reported, next_holdoff_running, next_holdoff_count,
                              next_wtr_running, next_wtr_units, next_wtr_sub};
      write_last          <= compute_last;
      bypass_one          <= status_write_status[3];
      bypass_two          <= bypass_one;
    end
  end

  // Track the walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_done   <= 1'b0;
    end else begin
      if (walk_start && sweep_done) begin
        walk_active <= 1'b1;
      end else if (write_last) begin
        walk_active <= 1'b0;
      end
      walk_done <= write_last;
    end
  end

  // Take indirect requests on their rising edge
  logic tree_request_q;
  logic timers_request_q;
  logic tree_pending;
  logic timers_pending;
  logic tree_waiting;
  logic timers_waiting;
  logic tree_serve;
  logic timers_serve;
  logic tree_serve_q;
  logic timers_serve_q;
  logic writeback;
  logic timers_busy;

  assign tree_waiting   = tree_pending || (ind_tree_request && !tree_request_q);
  assign timers_waiting = timers_pending || (ind_timers_request && !timers_request_q);
  assign timers_busy    = sweeping || status_write_enable;
  assign tree_serve     = tree_waiting && !reading;
  assign timers_serve   = timers_waiting && !timers_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_request_q   <= 1'b0;
      timers_request_q <= 1'b0;
      tree_pending     <= 1'b0;
      timers_pending   <= 1'b0;
      tree_serve_q     <= 1'b0;
      timers_serve_q   <= 1'b0;
      ind_tree_done    <= 1'b0;
      ind_timers_done  <= 1'b0;
    end else begin
      tree_request_q   <= ind_tree_request;
      timers_request_q <= ind_timers_request;
      tree_pending     <= tree_waiting && reading;
      timers_pending   <= timers_waiting && timers_busy;
      tree_serve_q     <= tree_serve;
      timers_serve_q   <= timers_serve;
      ind_tree_done    <= tree_serve_q;
      ind_timers_done  <= timers_serve_q;
    end
  end

  assign ind_rdata = ind_timers_done ? timers_rdata : tree_rdata;

  // Drive tree map port 0
  assign tree_enable = reading || tree_serve;
  assign tree_write  = tree_serve && ind_write;
  assign tree_addr   = reading ? position : ind_addr;
  assign tree_wdata  = ind_wdata;

  // Drive timers port 0
  // A write-back to the address read on port 1 in the same cycle is dropped.
  // It only happens with a point listed twice in the tree map.
  assign writeback = status_write_enable
                  && !(timers_read_enable && timers_read_addr == status_write_point);

  assign timers_enable = sweeping || writeback || timers_serve;
  assign timers_write  = sweeping || writeback || ind_write;

  always_comb begin
    if (sweeping) begin
      timers_addr  = position;
      timers_wdata = '0;
    end else if (status_write_enable) begin
      timers_addr  = status_write_point;
      timers_wdata = {writeback_word, 5'b0};
    end else begin
      timers_addr  = ind_addr;
      timers_wdata = ind_wdata;
    end
  end

endmodule

// Trigger orderer and drain
module pce_orderer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        frame_start,
  input  logic        pass_bank,
  input  logic [5:0]  pass_number,
  input  logic        resolve_done,
  input  logic        result_valid,
  input  logic [7:0]  result_group,
  input  logic [3:0]  result_request,
  input  logic [2:0]  result_signal,
  input  logic [2:0]  result_class,
  input  logic        result_changed,
  output logic        state_enable,
  output logic        state_write,
  output logic [3:0]  state_mask,
  output logic [7:0]  state_addr,
  output logic [31:0] state_wdata,
  input  logic [31:0] state_rdata,
  input  logic        ind_request,
  input  logic        ind_write,
  input  logic [7:0]  ind_addr,
  input  logic [31:0] ind_wdata,
  output logic        ind_done,
  output logic [31:0] ind_rdata,
  output logic        trg_valid,
  input  logic        trg_ready,
  output logic [31:0] trg_data,
  output logic        sweep_done,
  output logic        overrun,
  output logic        trigger_sent,
  output logic [1:0]  bank_busy
);

  localparam int BUCKETS = 80;
  localparam int CODES = BUCKETS / 8;
  localparam int TREE_LEVELS = $clog2(BUCKETS);
  localparam int TREE_SIZE = 1 << TREE_LEVELS;

  logic            active_bank;
  logic [1:0]      resolved;
  logic [1:0][5:0] frame_number;
  logic [1:0][7:0] drain_index;

  logic       write_valid;
  logic [7:0] write_group;
  logic [3:0] write_request;
  logic [2:0] write_signal;
  logic [2:0] write_class;
  logic       write_linked;
  logic [6:0] write_bucket;
  logic [7:0] write_link;
  logic [15:0] write_half;

  logic [1:0]                    head_clear;
  logic [1:0]                    head_insert;
  logic [1:0]                    head_take;
  logic [1:0]                    head_change;
  logic [1:0][BUCKETS-1:0]       head_valid;
  logic [1:0][BUCKETS-1:0][7:0]  head_group;
  logic [1:0]                    bank_holding;
  logic [1:0][255:0]             pending;

  logic                  drain_bank;
  logic                  bank_switch;
  logic [BUCKETS-1:0]    drain_valid;
  logic [CODES-1:0]      code_any;
  logic [CODES-1:0][2:0] code_class;
  logic [3:0]            found_code;
  logic                  select_ok;
  logic [6:0]            select_index;
  logic [7:0]            select_group;
  logic [1:0][7:0]       top_group;

  logic        chain_active;
  logic        chain_start;
  logic        chain_end;
  logic        chain_next;
  logic [2:0]  chain_class;
  logic        next_ready;
  logic [7:0]  drain_group;
  logic [1:0]  read_flight;
  logic        drain_abort;
  logic [14:0] drain_half;
  logic        candidate_valid;
  logic [7:0]  candidate_group;
  logic        space_ok;
  logic        drain_issue;
  logic        push;
  logic [31:0] push_data;

  logic [1:0]       out_valid;
  logic [1:0][31:0] out_data;

  logic       ind_request_q;
  logic       ind_start;
  logic       ind_waiting;
  logic       ind_claim;
  logic       ind_issue;
  logic       ind_flight;

  logic [7:0] sweep_address;
  logic       sweep_write;

  // Pass bookkeeping per bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      resolved <= 2'b00;
      frame_number <= '0;
      drain_index <= '0;
    end else begin
      if (frame_start) begin
        active_bank <= pass_bank;
        resolved[pass_bank] <= 1'b0;
        frame_number[pass_bank] <= pass_number;
        drain_index[pass_bank] <= 8'd0;
      end
      if (resolve_done) begin
        resolved[active_bank] <= 1'b1;
      end
      if (push) begin
        drain_index[drain_bank] <= drain_index[drain_bank] + 8'd1;
      end
    end
  end

  // Register the result and its pending flag
  // The flag is read a cycle early. The drain never clears a flag of the
  // bank being resolved, so the early copy cannot go stale.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_group <= 8'd0;
      write_request <= 4'd0;
      write_signal <= 3'd0;
      write_class <= 3'd0;
      write_linked <= 1'b0;
    end else begin
      write_valid <= result_valid;
      write_group <= result_group;
      write_request <= result_request;
      write_signal <= result_signal;
      write_class <= result_class;
      write_linked <= result_changed || pending[active_bank][result_group];
    end
  end

  // Link to the old head of the bucket
  assign write_bucket = {write_request, write_class};
  assign write_link = head_valid[active_bank][write_bucket] ? head_group[active_bank][write_bucket] : write_group;
  assign write_half = {1'b0, write_signal, write_request, write_link};

  // Head updates per bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                     head_clock;
    logic [BUCKETS-1:0]       valid;
    logic [BUCKETS-1:0][7:0]  group;

    assign head_clear[b] = frame_start && pass_bank == 1'(b);
    assign head_insert[b] = write_valid && write_linked && active_bank == 1'(b);
    assign head_take[b] = chain_start && drain_bank == 1'(b);
    // Open the gate in reset too, so the heads clear on a clock edge
    assign head_change[b] = head_clear[b] || head_insert[b] || head_take[b] || !rst_n;

    pce_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_change[b]),
      .test_mode (test_mode),
      .gated_clk (head_clock)
    );

    always_ff @(posedge head_clock or negedge rst_n) begin
      if (!rst_n) begin
        valid <= '0;
        group <= '0;
      end else if (head_clear[b]) begin
        valid <= '0;
      end else begin
        if (head_insert[b]) begin
          valid[write_bucket] <= 1'b1;
          group[write_bucket] <= write_group;
        end
        if (head_take[b]) begin
          valid[select_index] <= 1'b0;
        end
      end
    end

    assign head_valid[b] = valid;
    assign head_group[b] = group;
    assign bank_holding[b] = valid != '0;
    assign bank_busy[b] = bank_holding[b] || (chain_active && drain_bank == 1'(b));
  end

  // Pending flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      if (write_valid && write_linked) begin
        pending[active_bank][write_group] <= 1'b1;
      end
      if (push) begin
        pending[drain_bank][drain_group] <= 1'b0;
      end
    end
  end

  // Drain bank in pass order
  assign bank_switch = !chain_active && !(resolved[drain_bank] && bank_holding[drain_bank])
                       && resolved[!drain_bank] && bank_holding[!drain_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_bank <= 1'b0;
    end else if (bank_switch) begin
      drain_bank <= !drain_bank;
    end
  end

  // Highest bucket, request code first
  assign drain_valid = head_valid[drain_bank];

  always_comb begin
    found_code = 4'd0;
    for (int code = 0; code < CODES; code++) begin
      code_any[code] = drain_valid[8 * code +: 8] != 8'd0;
      code_class[code] = 3'd0;
      for (int class_code = 0; class_code < 8; class_code++) begin
        if (drain_valid[8 * code + class_code]) begin
          code_class[code] = 3'(class_code);
        end
      end
      if (code_any[code]) begin
        found_code = 4'(code);
      end
    end
  end

  // Head group of the highest valid bucket in each bank
  // A tree of two-way choices, in which the upper half wins when it holds a
  // valid bucket, finds the bucket that the selection below picks. It is built
  // in both banks, so that the drain bank picks only between the two results.
  for (genvar b = 0; b < 2; b++) begin : g_top
    logic [TREE_LEVELS:0][TREE_SIZE-1:0]       tree_valid;
    logic [TREE_LEVELS:0][TREE_SIZE-1:0][7:0]  tree_group;

    for (genvar bucket = 0; bucket < TREE_SIZE; bucket++) begin : g_leaf
      if (bucket < BUCKETS) begin : g_used
        assign tree_valid[0][bucket] = head_valid[b][bucket];
        assign tree_group[0][bucket] = head_group[b][bucket];
      end else begin : g_unused
        assign tree_valid[0][bucket] = 1'b0;
        assign tree_group[0][bucket] = 8'd0;
      end
    end

    for (genvar level = 1; level <= TREE_LEVELS; level++) begin : g_level
      for (genvar node = 0; node < TREE_SIZE; node++) begin : g_node
        if (node < (TREE_SIZE >> level)) begin : g_used
          assign tree_valid[level][node] = tree_valid[level-1][2*node+1] || tree_valid[level-1][2*node];
          assign tree_group[level][node] = tree_valid[level-1][2*node+1] ? tree_group[level-1][2*node+1]
                                                                          : tree_group[level-1][2*node];
        end else begin : g_unused
          assign tree_valid[level][node] = 1'b0;
          assign tree_group[level][node] = 8'd0;
        end
      end
    end

    assign top_group[b] = tree_group[TREE_LEVELS][0];
  end

  // Register the selection and the head group of the selected bucket
  // A selection made while the heads change is not used, because the
  // register would miss that change. When the selection is used, the heads
  // and the drain bank are as they were when it was registered, so the
  // registered group equals the head group that the index selects. The
  // register takes the bucket multiplexer off the group state address,
  // which the first routed sign-off timing found 0.388 ns short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_ok <= 1'b0;
      select_index <= 7'd0;
      select_group <= 8'd0;
    end else begin
      select_ok <= code_any != '0 && !head_change[drain_bank] && !bank_switch;
      select_index <= {found_code, code_class[found_code]};
      select_group <= top_group[drain_bank];
    end
  end

  // Follow the links of a bucket
  // A discard drops the read in flight, and its group stays pending.
  assign drain_abort = frame_start && pass_bank == drain_bank;
  assign chain_start = !chain_active && select_ok && resolved[drain_bank] && !drain_abort;
  assign drain_half = drain_bank ? state_rdata[30:16] : state_rdata[14:0];
  assign push = read_flight[1] && !drain_abort;
  assign chain_end = drain_half[7:0] == drain_group;
  assign chain_next = push && !chain_end;

  // Check that a chain starts from the head group that the index selects
  always @(posedge clk) begin
    if (rst_n && chain_start) begin
      assert (select_group == head_group[drain_bank][select_index])
        else $error("%m: registered head group %0d, selected bucket %0d holds %0d", select_group, select_index,
                    head_group[drain_bank][select_index]);
    end
  end

  assign candidate_valid = chain_start || next_ready || chain_next;
  always_comb begin
    if (chain_start) begin
      candidate_group = select_group;
    end else if (next_ready) begin
      candidate_group = drain_group;
    end else begin
      candidate_group = drain_half[7:0];
    end
  end

  // Issue only when the output stage has room for the result
  // Room is judged without trg_ready, so a read in its data cycle needs
  // entry 0 free.
  assign space_ok = read_flight[1] ? !out_valid[0] : !out_valid[1];
  assign drain_issue = candidate_valid && space_ok && !write_valid && !ind_claim && !drain_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_active <= 1'b0;
      chain_class <= 3'd0;
      next_ready <= 1'b0;
      drain_group <= 8'd0;
      read_flight <= 2'b00;
    end else begin
      if (drain_abort) begin
        chain_active <= 1'b0;
        next_ready <= 1'b0;
        read_flight <= 2'b00;
      end else begin
        if (chain_start) begin
          chain_active <= 1'b1;
        end else if (push && chain_end) begin
          chain_active <= 1'b0;
        end
        next_ready <= candidate_valid && !drain_issue;
        read_flight <= {read_flight[0], drain_issue};
      end
      if (chain_start) begin
        chain_class <= select_index[2:0];
      end
      if (candidate_valid) begin
        drain_group <= candidate_group;
      end
    end
  end

  assign push_data = {drain_group, drain_half[11:8], drain_half[14:12], chain_class,
                      frame_number[drain_bank], drain_index[drain_bank]};

  // Output stage, loaded by trg_ready
  // Entry 1 takes every push but is valid only when entry 0 is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 2'b00;
      out_data <= '0;
      trigger_sent <= 1'b0;
    end else begin
      if (!out_valid[0] || trg_ready) begin
        out_valid[0] <= out_valid[1] || push;
        out_data[0] <= out_valid[1] ? out_data[1] : push_data;
      end
      out_valid[1] <= (out_valid[1] || (push && out_valid[0])) && !trg_ready;
      if (push) begin
        out_data[1] <= push_data;
      end
      trigger_sent <= out_valid[0] && trg_ready;
    end
  end

  assign trg_valid = out_valid[0];
  assign trg_data = out_data[0];

  // Overrun when a bank is reused
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= frame_start && bank_busy[pass_bank];
    end
  end

  // Indirect command tracking
  // The request is held until done, so only its rising edge starts an access.
  assign ind_start = ind_request && !ind_request_q;
  assign ind_claim = ind_start || ind_waiting;
  assign ind_issue = ind_claim && !write_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ind_request_q <= 1'b0;
      ind_waiting <= 1'b0;
      ind_flight <= 1'b0;
      ind_done <= 1'b0;
    end else begin
      ind_request_q <= ind_request;
      ind_waiting <= ind_claim && !ind_issue;
      ind_flight <= ind_issue;
      ind_done <= ind_flight;
    end
  end

  assign ind_rdata = state_rdata;

  // Initialization sweep
  assign sweep_write = !sweep_done && !write_valid && !ind_claim;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_address <= 8'd0;
      sweep_done <= 1'b0;
    end else if (sweep_write) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // Group state port 0, result writes first
  always_comb begin
    state_enable = 1'b1;
    state_write = 1'b1;
    state_mask = 4'hF;
    state_wdata = ind_wdata;
    if (write_valid) begin
      state_mask = active_bank ? {1'b1, write_linked, 2'b00} : {2'b00, 1'b1, write_linked};
      state_addr = write_group;
      state_wdata = {write_half, write_half};
    end else if (ind_issue) begin
      state_write = ind_write;
      state_addr = ind_addr;
    end else if (sweep_write) begin
      state_addr = sweep_address;
      state_wdata = 32'h0F000F00;
    end else begin
      state_enable = drain_issue;
      state_write = 1'b0;
      state_addr = candidate_group;
    end
  end

endmodule

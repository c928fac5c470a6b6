// Protection request resolver
module pce_resolver (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            resolve_start,
  input  logic            bank,
  output logic            resolve_done,
  output logic            map_a_enable,
  output logic            map_a_write,
  output logic [7:0]      map_a_addr,
  output logic [31:0]     map_a_wdata,
  input  logic [31:0]     map_a_rdata,
  output logic            map_b_enable,
  output logic            map_b_write,
  output logic [7:0]      map_b_addr,
  output logic [31:0]     map_b_wdata,
  input  logic [31:0]     map_b_rdata,
  output logic            state_read_enable,
  output logic [7:0]      state_read_addr,
  // The links in the state word belong to the orderer
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     state_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0][8:0] member_point,
  input  logic [4:0][2:0] member_status,
  output logic            result_valid,
  output logic [7:0]      result_group,
  output logic [3:0]      result_request,
  output logic [2:0]      result_signal,
  output logic [2:0]      result_class,
  output logic            result_changed,
  input  logic            ind_request,
  input  logic            ind_write,
  input  logic [7:0]      ind_addr,
  input  logic [31:0]     ind_wdata_a,
  input  logic [31:0]     ind_wdata_b,
  output logic            ind_done,
  output logic [31:0]     ind_rdata_a,
  output logic [31:0]     ind_rdata_b
);

  localparam logic [3:0] REQUEST_NR   = 4'd0;
  localparam logic [3:0] REQUEST_DNR  = 4'd1;
  localparam logic [3:0] REQUEST_EXER = 4'd2;
  localparam logic [3:0] REQUEST_WTR  = 4'd3;
  localparam logic [3:0] REQUEST_MS   = 4'd4;
  localparam logic [3:0] REQUEST_SD   = 4'd5;
  localparam logic [3:0] REQUEST_SF   = 4'd6;
  localparam logic [3:0] REQUEST_FS   = 4'd7;
  localparam logic [3:0] REQUEST_SF_P = 4'd8;
  localparam logic [3:0] REQUEST_LO   = 4'd9;

  localparam logic [2:0] COMMAND_LO   = 3'd1;
  localparam logic [2:0] COMMAND_FS   = 3'd2;
  localparam logic [2:0] COMMAND_MS   = 3'd3;
  localparam logic [2:0] COMMAND_EXER = 3'd4;

  typedef struct packed {
    logic       configured;
    logic       revertive;
    logic       sd_enable;
    logic [2:0] class_code;
    logic [3:0] member_mask;
    logic       lockout;
    logic       forced;
    logic       manual;
    logic       exercise;
    logic [1:0] command_member;
    logic [3:0] prev_request;
    logic [2:0] prev_signal;
  } group_setup_t;

  logic       scan_active;
  logic [7:0] scan_group;
  logic [4:1] stage_valid;

  logic       ind_request_q;
  logic       ind_start;
  logic       ind_waiting;
  logic       ind_issue;
  logic       ind_flight;

  logic [6:0]   prev_entry;
  logic [3:0]   member_mask;
  group_setup_t setup_decoded;
  group_setup_t setup_stage3;
  group_setup_t setup_stage4;

  logic [3:0] member_sf;
  logic [3:0] member_sd;
  logic [3:0] member_wtr;
  logic [3:0] prev_member;
  logic [2:0] sf_signal;
  logic [2:0] sd_signal;
  logic [2:0] command_signal;
  logic       prev_held;
  logic [3:0] next_request;
  logic [2:0] next_signal;

  // Lowest member in a set, as a signal number
  function automatic logic [2:0] lowest_signal(input logic [3:0] members);
    lowest_signal = 3'd0;
    for (int k = 3; k >= 0; k--) begin
      if (members[k]) begin
        lowest_signal = 3'(k + 1);
      end
    end
  endfunction

  // Group counter, 255 down to 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_group <= 8'hFF;
    end else if (resolve_start) begin
      scan_active <= 1'b1;
      scan_group <= 8'hFF;
    end else if (scan_active) begin
      scan_group <= scan_group - 8'd1;
      if (scan_group == 8'd0) begin
        scan_active <= 1'b0;
      end
    end
  end

  // Indirect command tracking
  // The request is held until done, so only its rising edge starts an access.
  assign ind_start = ind_request && !ind_request_q;
  assign ind_issue = (ind_start || ind_waiting) && !scan_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ind_request_q <= 1'b0;
      ind_waiting <= 1'b0;
      ind_flight <= 1'b0;
      ind_done <= 1'b0;
    end else begin
      ind_request_q <= ind_request;
      ind_waiting <= (ind_start || ind_waiting) && !ind_issue;
      ind_flight <= ind_issue;
      ind_done <= ind_flight;
    end
  end

  assign ind_rdata_a = map_a_rdata;
  assign ind_rdata_b = map_b_rdata;

  // Map and state reads
  assign map_a_enable = scan_active || ind_issue;
  assign map_a_write = ind_issue && ind_write;
  assign map_a_addr = scan_active ? scan_group : ind_addr;
  assign map_a_wdata = ind_wdata_a;
  assign map_b_enable = map_a_enable;
  assign map_b_write = map_a_write;
  assign map_b_addr = map_a_addr;
  assign map_b_wdata = ind_wdata_b;

  assign state_read_enable = scan_active;
  assign state_read_addr = scan_group;

  // Member lookups from the map words
  assign member_point[0] = map_a_rdata[17:9];
  assign member_point[1] = map_a_rdata[8:0];
  assign member_point[2] = map_b_rdata[31:23];
  assign member_point[3] = map_b_rdata[22:14];
  assign member_point[4] = map_b_rdata[13:5];

  // Decode the map A word and the previous request
  assign prev_entry = bank ? state_read_data[14:8] : state_read_data[30:24];

  always_comb begin
    if (!map_a_rdata[30]) begin
      member_mask = 4'b0001;
    end else begin
      case (map_a_rdata[29:28])
        2'd0: member_mask = 4'b0001;
        2'd1: member_mask = 4'b0011;
        2'd2: member_mask = 4'b0111;
        default: member_mask = 4'b1111;
      endcase
    end
  end

  always_comb begin
    setup_decoded.configured = map_a_rdata[31];
    setup_decoded.revertive = map_a_rdata[27];
    setup_decoded.sd_enable = map_a_rdata[18];
    setup_decoded.class_code = map_a_rdata[26:24];
    setup_decoded.member_mask = member_mask;
    setup_decoded.lockout = map_a_rdata[23:21] == COMMAND_LO;
    setup_decoded.forced = map_a_rdata[23:21] == COMMAND_FS && member_mask[map_a_rdata[20:19]];
    setup_decoded.manual = map_a_rdata[23:21] == COMMAND_MS && member_mask[map_a_rdata[20:19]];
    setup_decoded.exercise = map_a_rdata[23:21] == COMMAND_EXER && member_mask[map_a_rdata[20:19]];
    setup_decoded.command_member = map_a_rdata[20:19];
    setup_decoded.prev_request = prev_entry[3:0];
    setup_decoded.prev_signal = prev_entry[6:4];
  end

  // Carry the setup while the lookups run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      setup_stage3 <= '0;
      setup_stage4 <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], scan_active};
      setup_stage3 <= setup_decoded;
      setup_stage4 <= setup_stage3;
    end
  end

  // Member conditions
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      member_sf[k] = member_status[k][2] && setup_stage4.member_mask[k];
      member_sd[k] = member_status[k][1] && setup_stage4.member_mask[k];
      member_wtr[k] = member_status[k][0] && setup_stage4.member_mask[k];
      prev_member[k] = setup_stage4.prev_signal == 3'(k + 1);
    end
  end

  assign command_signal = {1'b0, setup_stage4.command_member} + 3'd1;

  // Keep the previous member while it still has the condition
  always_comb begin
    if (setup_stage4.prev_request == REQUEST_SF && (member_sf & prev_member) != 4'b0) begin
      sf_signal = setup_stage4.prev_signal;
    end else begin
      sf_signal = lowest_signal(member_sf);
    end
    if (setup_stage4.prev_request == REQUEST_SD && (member_sd & prev_member) != 4'b0) begin
      sd_signal = setup_stage4.prev_signal;
    end else begin
      sd_signal = lowest_signal(member_sd);
    end
  end

  assign prev_held = setup_stage4.prev_signal != 3'd0;

  // Request rules in priority order
  always_comb begin
    next_request = REQUEST_NR;
    next_signal = 3'd0;
    if (!setup_stage4.configured) begin
      next_request = REQUEST_NR;
    end else if (setup_stage4.lockout) begin
      next_request = REQUEST_LO;
    end else if (member_status[4][2]) begin
      next_request = REQUEST_SF_P;
    end else if (setup_stage4.forced) begin
      next_request = REQUEST_FS;
      next_signal = command_signal;
    end else if (member_sf != 4'b0) begin
      next_request = REQUEST_SF;
      next_signal = sf_signal;
    end else if (setup_stage4.sd_enable && member_sd != 4'b0 && !member_status[4][1]) begin
      next_request = REQUEST_SD;
      next_signal = sd_signal;
    end else if (setup_stage4.manual) begin
      next_request = REQUEST_MS;
      next_signal = command_signal;
    end else if (setup_stage4.revertive && (member_wtr & prev_member) != 4'b0
                 && (setup_stage4.prev_request == REQUEST_SF || setup_stage4.prev_request == REQUEST_SD
                     || setup_stage4.prev_request == REQUEST_WTR)) begin
      next_request = REQUEST_WTR;
      next_signal = setup_stage4.prev_signal;
    end else if (setup_stage4.exercise) begin
      next_request = REQUEST_EXER;
      next_signal = command_signal;
    end else if (!setup_stage4.revertive && prev_held
                 && (setup_stage4.prev_request == REQUEST_SF || setup_stage4.prev_request == REQUEST_SD
                     || setup_stage4.prev_request == REQUEST_WTR || setup_stage4.prev_request == REQUEST_FS
                     || setup_stage4.prev_request == REQUEST_MS || setup_stage4.prev_request == REQUEST_DNR)) begin
      next_request = REQUEST_DNR;
      next_signal = setup_stage4.prev_signal;
    end
  end

  // Result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_request <= 4'd0;
      result_signal <= 3'd0;
      result_class <= 3'd0;
      result_changed <= 1'b0;
    end else begin
      result_valid <= stage_valid[4];
      result_request <= next_request;
      result_signal <= next_signal;
      result_class <= setup_stage4.class_code;
      result_changed <= {next_request, next_signal} != {setup_stage4.prev_request, setup_stage4.prev_signal};
    end
  end

  // Result group and end of pass
  // Results come without bubbles, so a counter names the group. resolve_done
  // falls in the cycle of the orderer's write of group 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_group <= 8'hFF;
      resolve_done <= 1'b0;
    end else begin
      if (resolve_start) begin
        result_group <= 8'hFF;
      end else if (result_valid) begin
        result_group <= result_group - 8'd1;
      end
      resolve_done <= result_valid && result_group == 8'd0;
    end
  end

endmodule

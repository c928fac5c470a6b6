// Top-level testbench of the protection trigger correlator

`timescale 1ns / 1ps

module pce_tb;

  // Run limits
  localparam int STIM_DEPTH = 1 << 19;
  localparam int TRIG_DEPTH = 1 << 18;
  localparam int REQ_DEPTH = 1 << 20;
  localparam int GROUPS = 256;
  localparam longint STALL_CYCLES = 200000;
  localparam longint CYCLE_CAP = 1000000;
  localparam longint POLL_CYCLES = 20000;
  localparam longint END_CYCLES = 2000;
  localparam int START_RESET_CYCLES = 12;
  localparam int QUEUE_DEPTH = 16;

  // Reset windows, in core edges from the first edge that samples each pin change.
  // The core logic follows the pin by two synchronizer flops and a delay of four
  // cycles, and the AXI side stops no later than that. The core logic stays in reset
  // for at least the stretched four cycles, less one edge of margin for the stated
  // delays being approximate.
  localparam longint SWEEP_CYCLES = 512;
  localparam longint CORE_DELAY_CYCLES = 6;
  localparam longint CORE_STRETCH_CYCLES = 4;
  localparam longint CORE_SETTLE_CYCLES = 8;
  localparam longint AXI_RESET_ENTRY_CYCLES = 4;
  localparam longint AXI_RESET_EXIT_CYCLES = 6;

  // core_down follows the synchronizer, so the core takes no AXI request that is
  // handed over this many edges or more after the first low sample
  localparam longint CORE_DOWN_CYCLES = 3;

  // Event codes. AXI events carry the address in [43:32], the data in [31:0], the
  // write strobes in [55:52] (0 for all four) and these flags: [48] SLVERR expected,
  // [49] either response (a write) or data not compared (a read), [47] either
  // response with data compared on OKAY, [51] read-back of a register written
  // around a core reset, [50] write (queued transfers only), [46] condition read
  // (a read, not compared: it sets the condition to whether the data has a bit of
  // [31:0] set). A queued transfer is handed over at once and its response checked
  // when it arrives, and every other AXI event, reset and END first waits for all
  // queued responses.
  //
  // Any event with [57] set runs only when the condition is set, and with [56]
  // set only when it is clear. This lets a case check an outcome that the
  // interface leaves free against the branch that an earlier read observed.
  localparam logic [3:0] EVENT_AXI_QUEUE = 4'h0;
  localparam logic [3:0] EVENT_AXI_WRITE = 4'h1;
  localparam logic [3:0] EVENT_AXI_READ = 4'h2;
  localparam logic [3:0] EVENT_AXI_POLL = 4'h3;
  localparam logic [3:0] EVENT_SET_READY = 4'h4;
  localparam logic [3:0] EVENT_REPORT = 4'h5;
  // A strobe with [17] set comes [15:0] cycles after the end of the running pass,
  // taking the shortest PASS_CYCLES read with figure id 2 as its length. One with
  // [18] set is a burst of [51:32] pulses, one every other edge, in exact mode only.
  localparam logic [3:0] EVENT_STROBE = 4'h6;
  localparam logic [3:0] EVENT_TICK = 4'h7;
  localparam logic [3:0] EVENT_WAIT = 4'h8;
  // A core reset with [32] set offers the AXI write and read that follow it with
  // their valids first sampled [31:24] core edges (signed) after the first low
  // sample of core_rst_n
  localparam logic [3:0] EVENT_CORE_RESET = 4'h9;
  localparam logic [3:0] EVENT_AXI_RESET = 4'hA;
  localparam logic [3:0] EVENT_RESYNC = 4'hB;
  localparam logic [3:0] EVENT_WAIT_TRIGGERS = 4'hC;
  localparam logic [3:0] EVENT_FIGURE_READ = 4'hD;
  localparam logic [3:0] EVENT_CHECK_MODE = 4'hE;
  localparam logic [3:0] EVENT_END = 4'hF;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Design ports
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic rpt_valid;
  logic rpt_ready;
  logic [39:0] rpt_data;
  logic trg_valid;
  logic trg_ready;
  logic [31:0] trg_data;
  logic frame_strobe;
  logic tick;
  logic irq;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  pce dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .trg_valid(trg_valid),
    .trg_ready(trg_ready),
    .trg_data(trg_data),
    .frame_strobe(frame_strobe),
    .tick(tick),
    .irq(irq),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  string test_name;
  logic [63:0] stim [STIM_DEPTH];
  logic [31:0] trig [TRIG_DEPTH];
  logic [31:0] req [REQ_DEPTH];
  int trig_total = 0;
  int req_passes = 0;
  int event_index = 0;

  // Run state
  bit failed = 0;
  bit property_mode = 0;
  longint progress_cycle = 0;
  int next_expected = 0;
  longint rpt_handshakes = 0;
  longint trg_handshakes = 0;
  int figure_pass_cycles = -1;
  int pass_length = -1;
  bit condition = 0;

  // Reset bookkeeping, as the first core edge that samples each pin change
  bit core_pin_low = 1;
  longint core_fall_edge = 1;
  longint core_release_edge = 0;
  bit axi_pin_low = 1;
  longint axi_fall_edge = 1;
  longint axi_release_edge = 0;

  // Frame bookkeeping
  longint last_strobe_edge = -1;
  longint last_tick_edge = -1;
  int frame_count = 0;
  longint frame_report_mark = 0;
  longint frame_trigger_mark = 0;

  // Pass numbering for property mode
  int segment_base = 0;
  int segment_passes = 0;
  bit group_seen [GROUPS];
  logic [7:0] group_last [GROUPS];
  bit drain_open = 0;
  int drain_index = 0;
  int drain_frame = 0;
  int drain_bucket = 0;

  // Generate clocks and sample points
  real period_ns = 11.95;
  real half_ns = 5.975;
  longint core_cycle = 0;
  event core_sample;
  event axi_sample;

  // The sample point sits 1 ps after the falling core edge, after every bench
  // drive has settled and before the next rising edge, so monitors see exactly
  // what the design samples without racing the design's flops.
  /* verilator lint_off ZERODLY */
  initial begin
    core_clk = 0;
    axi_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 11.95;
    end
    half_ns = period_ns / 2.0;
    #(half_ns);
    forever begin
      core_cycle = core_cycle + 1;
      core_clk = 1;
      axi_clk = !axi_clk;
      #(half_ns);
      core_clk = 0;
      #0.001;
      -> core_sample;
      if (!axi_clk) begin
        -> axi_sample;
      end
      #(half_ns - 0.001);
    end
  end
  /* verilator lint_on ZERODLY */

  // Stop the run with a failure
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s (cycle %0d, event %0d)", message, core_cycle, event_index);
    end

    // Hold the caller, because $finish takes effect only at the end of the time step
    $finish;
    forever begin
      @(negedge core_clk);
    end
  endtask

  // Wait for the next core drive point
  task automatic core_step();
    @(negedge core_clk);
  endtask

  // Wait for the next drive point ahead of a rising axi edge
  task automatic axi_step();
    do begin
      @(negedge core_clk);
    end while (axi_clk !== 1'b0);
  endtask

  // Random sources
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] seed_stream(input logic [31:0] seed, input int stream);
    logic [31:0] value;
    value = seed ^ (32'h9E3779B9 * (stream + 1));
    if (value == 0) begin
      value = 32'h2545F491;
    end
    return value;
  endfunction

  function automatic logic ready_pattern(input logic [3:0] mode, input logic [31:0] random, input int phase);
    case (mode)
      4'd0: return 1'b1;
      4'd1: return random[16];
      4'd2: return phase == 0;
      4'd3: return 1'b0;
      4'd4: return (random[31:8] % 10) != 0;
      default: return 1'b1;
    endcase
  endfunction

  // Ready and valid timing settings
  logic [3:0] trg_mode = 0;
  logic [3:0] bready_mode = 0;
  logic [3:0] rready_mode = 0;
  logic [3:0] valid_mode = 0;
  logic [31:0] ready_seed = 1;
  bit ready_reseed = 1;
  logic [31:0] trg_random = 1;
  logic [31:0] bready_random = 1;
  logic [31:0] rready_random = 1;
  logic [31:0] valid_random = 1;
  int trg_phase = 0;
  int axi_phase = 0;

  // Drive trg_ready, s_axi_bready and s_axi_rready
  always @(negedge core_clk) begin
    if (ready_reseed) begin
      trg_random = seed_stream(ready_seed, 0);
      bready_random = seed_stream(ready_seed, 1);
      rready_random = seed_stream(ready_seed, 2);
      trg_phase = 0;
      axi_phase = 0;
      ready_reseed = 0;
    end
    trg_random = next_random(trg_random);
    trg_ready = ready_pattern(trg_mode, trg_random, trg_phase);
    trg_phase = (trg_phase == 5) ? 0 : trg_phase + 1;
    if (axi_clk == 1'b0) begin
      bready_random = next_random(bready_random);
      rready_random = next_random(rready_random);
      s_axi_bready = ready_pattern(bready_mode, bready_random, axi_phase);
      s_axi_rready = ready_pattern(rready_mode, rready_random, axi_phase);
      axi_phase = (axi_phase == 5) ? 0 : axi_phase + 1;
    end
  end

  // Decide whether a core edge lies in a core reset window
  function automatic bit core_quiet(input longint edge_number);
    if (edge_number < core_fall_edge + CORE_DELAY_CYCLES) begin
      return 0;
    end
    return core_pin_low || edge_number < core_release_edge + CORE_DELAY_CYCLES + SWEEP_CYCLES;
  endfunction

  function automatic bit core_disturbed(input longint edge_number);
    if (edge_number < core_fall_edge + CORE_DELAY_CYCLES) begin
      return 0;
    end
    return core_pin_low || edge_number < core_release_edge + CORE_SETTLE_CYCLES;
  endfunction

  function automatic bit axi_stopped(input longint edge_number);
    if (edge_number < core_fall_edge + CORE_DELAY_CYCLES) begin
      return 0;
    end
    return core_pin_low || edge_number < core_release_edge + CORE_DELAY_CYCLES
           || edge_number < core_fall_edge + CORE_DELAY_CYCLES + CORE_STRETCH_CYCLES - 1;
  endfunction

  // Decide whether an axi edge lies in the axi reset window. The synchronizer
  // delays the assertion too, so the edge of the first low sample and the one
  // after still see the running logic. The window ends with the second axi edge
  // after the first high sample, the first edge at which the logic runs again.
  function automatic bit axi_held(input longint edge_number);
    if (edge_number < axi_fall_edge + AXI_RESET_ENTRY_CYCLES) begin
      return 0;
    end
    return axi_pin_low || edge_number < axi_release_edge + AXI_RESET_EXIT_CYCLES;
  endfunction

  // Decode a trigger for messages
  function automatic string trigger_text(input logic [31:0] word);
    return $sformatf("%08h (group %0d request %0d signal %0d class %0d frame %0d index %0d)",
                     word, word[31:24], word[23:20], word[19:17], word[16:14], word[13:8], word[7:0]);
  endfunction

  // Check one trigger against the expected stream
  task automatic check_exact(input logic [31:0] word);
    if (next_expected >= trig_total) begin
      fail($sformatf("unexpected trigger %s after all %0d expected", trigger_text(word), trig_total));
    end
    else if (word !== trig[next_expected + 1]) begin
      fail($sformatf("trigger %0d is %s, expected %s", next_expected, trigger_text(word),
                     trigger_text(trig[next_expected + 1])));
    end
    next_expected = next_expected + 1;
  endtask

  // Check one trigger against the pass tables
  task automatic check_property(input logic [31:0] word);
    int group;
    int frame;
    int index;
    int bucket;
    int pass;
    logic [31:0] entry;
    group = int'(word[31:24]);
    frame = int'(word[13:8]);
    index = int'(word[7:0]);
    bucket = int'(word[23:20]) * 8 + int'(word[16:14]);
    if (segment_passes == 0 || frame > segment_passes - 1) begin
      fail($sformatf("trigger %s names a pass that has not started (%0d passes)",
                     trigger_text(word), segment_passes));
    end
    pass = segment_passes - 1 - ((segment_passes - 1 - frame) % 64);
    if (segment_base + pass >= req_passes) begin
      fail($sformatf("trigger %s: pass %0d is beyond the %0d passes of the request table",
                     trigger_text(word), segment_base + pass, req_passes));
    end
    entry = req[1 + (segment_base + pass) * GROUPS + group];
    if (word[23:20] !== entry[7:4] || word[19:17] !== entry[2:0]) begin
      fail($sformatf("trigger %s disagrees with pass %0d: request %0d signal %0d",
                     trigger_text(word), pass, entry[7:4], entry[2:0]));
    end

    // Check bucket order within a drain
    if (index == 0) begin
      drain_open = 1;
    end
    else if (!drain_open || index != drain_index + 1 || frame != drain_frame || bucket > drain_bucket) begin
      fail($sformatf("trigger %s out of drain order (previous index %0d frame %0d bucket %0d)",
                     trigger_text(word), drain_index, drain_frame, drain_bucket));
    end
    drain_index = index;
    drain_frame = frame;
    drain_bucket = bucket;
  endtask

  // Monitor the core side
  logic previous_trg_valid = 0;
  logic previous_trg_ready = 0;
  logic [31:0] previous_trg_data = 0;
  longint previous_core_edge = 0;

  // Decide whether an edge comes before the starting reset has reached the
  // logic. The design starts from any state, so nothing is judged until then.
  function automatic bit core_starting(input longint edge_number);
    return edge_number < 1 + CORE_DELAY_CYCLES;
  endfunction

  function automatic bit axi_starting(input longint edge_number);
    return edge_number < 1 + AXI_RESET_ENTRY_CYCLES;
  endfunction

  always @(core_sample) begin
    longint edge_number;
    edge_number = core_cycle + 1;

    // Check the pins behind the core reset
    if (core_quiet(edge_number)) begin
      if (rpt_ready !== 1'b0) begin
        fail($sformatf("rpt_ready is %b at edge %0d, inside the core reset or the initialization sweep",
                       rpt_ready, edge_number));
      end
      if (trg_valid !== 1'b0) begin
        fail($sformatf("trg_valid is %b at edge %0d, inside the core reset or the initialization sweep",
                       trg_valid, edge_number));
      end
    end
    else if (!core_pin_low && !core_disturbed(edge_number)) begin
      if ($isunknown({trg_valid, rpt_ready, irq})) begin
        fail($sformatf("unknown level on trg_valid %b rpt_ready %b irq %b", trg_valid, rpt_ready, irq));
      end
      if (trg_valid === 1'b1 && $isunknown(trg_data)) begin
        fail($sformatf("unknown bits on trg_data %h", trg_data));
      end
    end

    // Check that a trigger stays until accepted
    if (previous_trg_valid === 1'b1 && previous_trg_ready !== 1'b1 && !core_disturbed(edge_number)
        && !core_disturbed(previous_core_edge) && !core_starting(previous_core_edge)) begin
      if (trg_valid !== 1'b1 || trg_data !== previous_trg_data) begin
        fail($sformatf("trigger %08h withdrawn or changed to valid %b data %08h before trg_ready",
                       previous_trg_data, trg_valid, trg_data));
      end
    end
    previous_trg_valid = trg_valid;
    previous_trg_ready = trg_ready;
    previous_trg_data = trg_data;
    previous_core_edge = edge_number;

    // Count report handshakes
    if (!core_starting(edge_number) && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      rpt_handshakes = rpt_handshakes + 1;
      progress_cycle = core_cycle;
    end

    // Check trigger handshakes
    if (!core_starting(edge_number) && trg_valid === 1'b1 && trg_ready === 1'b1) begin
      trg_handshakes = trg_handshakes + 1;
      progress_cycle = core_cycle;
      if (property_mode) begin
        check_property(trg_data);
      end
      else begin
        check_exact(trg_data);
      end
      group_seen[trg_data[31:24]] = 1;
      group_last[trg_data[31:24]] = {trg_data[23:20], 1'b0, trg_data[19:17]};
    end

    // Stop a stalled or runaway run
    if (core_cycle - progress_cycle > STALL_CYCLES) begin
      fail($sformatf("no progress for %0d core cycles", STALL_CYCLES));
    end
    if (core_cycle > CYCLE_CAP) begin
      fail($sformatf("run exceeds %0d core cycles", CYCLE_CAP));
    end
  end

  // Queued transfers, waiting to be offered and waiting for their responses
  logic [63:0] offer_queue [$];
  logic [63:0] write_responses [$];
  logic [63:0] read_responses [$];

  // Monitor the AXI side
  longint aw_handshakes = 0;
  longint w_handshakes = 0;
  longint b_handshakes = 0;
  longint ar_handshakes = 0;
  longint r_handshakes = 0;
  longint writes_open = 0;
  longint reads_open = 0;
  longint aw_waiting = 0;
  longint w_waiting = 0;
  logic [1:0] last_bresp = 0;
  logic [1:0] last_rresp = 0;
  logic [31:0] last_rdata = 0;
  longint last_aw_edge = 0;
  longint last_w_edge = 0;
  longint last_ar_edge = 0;
  longint most_writes_open = 0;
  longint most_reads_open = 0;
  logic previous_bvalid = 0;
  logic previous_bready = 0;
  logic [1:0] previous_bresp = 0;
  logic previous_rvalid = 0;
  logic previous_rready = 0;
  logic [1:0] previous_rresp = 0;
  logic [31:0] previous_rdata = 0;
  bit previous_axi_held = 1;

  always @(axi_sample) begin
    longint edge_number;
    bit held;
    bit starting;
    edge_number = core_cycle + 1;
    held = axi_held(edge_number);
    starting = axi_starting(edge_number);

    // Check the outputs held by the AXI reset
    if (held) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0
          || {s_axi_bresp, s_axi_rresp, s_axi_rdata} !== 36'b0) begin
        fail($sformatf("s_axi outputs not low at edge %0d in the axi reset (first low sample %0d): awready %b wready %b arready %b bvalid %b rvalid %b bresp %b rresp %b rdata %h",
                       edge_number, axi_fall_edge, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                       s_axi_rvalid, s_axi_bresp, s_axi_rresp, s_axi_rdata));
      end
    end
    else if (edge_number >= 1 + AXI_RESET_ENTRY_CYCLES) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        fail($sformatf("unknown level on awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      if ((s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
          || (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))) begin
        fail($sformatf("unknown bits on bresp %b or rresp %b rdata %h", s_axi_bresp, s_axi_rresp, s_axi_rdata));
      end
    end

    // Check that no address or data is taken while the core is reset
    if (axi_stopped(edge_number) && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b0) begin
      fail($sformatf("awready %b wready %b arready %b at edge %0d, while the core is reset",
                     s_axi_awready, s_axi_wready, s_axi_arready, edge_number));
    end

    // Check that responses stay until accepted
    if (!held && !previous_axi_held) begin
      if (previous_bvalid === 1'b1 && previous_bready !== 1'b1
          && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp)) begin
        fail($sformatf("write response %b withdrawn or changed to valid %b resp %b before bready",
                       previous_bresp, s_axi_bvalid, s_axi_bresp));
      end
      if (previous_rvalid === 1'b1 && previous_rready !== 1'b1
          && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== previous_rresp || s_axi_rdata !== previous_rdata)) begin
        fail($sformatf("read response %b %08h withdrawn or changed to valid %b resp %b data %08h before rready",
                       previous_rresp, previous_rdata, s_axi_rvalid, s_axi_rresp, s_axi_rdata));
      end
    end
    previous_bvalid = s_axi_bvalid;
    previous_bready = s_axi_bready;
    previous_bresp = s_axi_bresp;
    previous_rvalid = s_axi_rvalid;
    previous_rready = s_axi_rready;
    previous_rresp = s_axi_rresp;
    previous_rdata = s_axi_rdata;
    previous_axi_held = held || starting;

    // Count handshakes and pair addresses with data
    if (held || starting) begin
      writes_open = 0;
      reads_open = 0;
      aw_waiting = 0;
      w_waiting = 0;
    end
    else begin
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
        aw_handshakes = aw_handshakes + 1;
        aw_waiting = aw_waiting + 1;
        last_aw_edge = edge_number;
        progress_cycle = core_cycle;
      end
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
        w_handshakes = w_handshakes + 1;
        w_waiting = w_waiting + 1;
        last_w_edge = edge_number;
        progress_cycle = core_cycle;
      end
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
        ar_handshakes = ar_handshakes + 1;
        reads_open = reads_open + 1;
        last_ar_edge = edge_number;
        progress_cycle = core_cycle;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
        if (writes_open == 0) begin
          fail($sformatf("write response %b without an open write", s_axi_bresp));
        end
        b_handshakes = b_handshakes + 1;
        writes_open = writes_open - 1;
        last_bresp = s_axi_bresp;
        progress_cycle = core_cycle;
        if (write_responses.size() != 0) begin
          check_queued_write(write_responses.pop_front(), s_axi_bresp);
        end
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        if (reads_open == 0) begin
          fail($sformatf("read response %b %08h without an open read", s_axi_rresp, s_axi_rdata));
        end
        r_handshakes = r_handshakes + 1;
        reads_open = reads_open - 1;
        last_rresp = s_axi_rresp;
        last_rdata = s_axi_rdata;
        progress_cycle = core_cycle;
        if (read_responses.size() != 0) begin
          check_queued_read(read_responses.pop_front(), s_axi_rresp, s_axi_rdata);
        end
      end

      // Count a write as open once it has both address and data
      while (aw_waiting > 0 && w_waiting > 0) begin
        aw_waiting = aw_waiting - 1;
        w_waiting = w_waiting - 1;
        writes_open = writes_open + 1;
      end
      if (writes_open > most_writes_open) begin
        most_writes_open = writes_open;
      end
      if (reads_open > most_reads_open) begin
        most_reads_open = reads_open;
      end
    end
  end

  // Pick the delay before an AXI valid
  task automatic pick_delay(input bit immediate, output int delay);
    if (immediate || valid_mode == 0) begin
      delay = 0;
    end
    else begin
      valid_random = next_random(valid_random);
      delay = int'(valid_random[9:8]);
    end
  endtask

  // Decode the write strobes of an AXI event
  function automatic logic [3:0] event_strobes(input logic [63:0] word);
    return word[55:52] == 4'h0 ? 4'hF : word[55:52];
  endfunction

  // Offer the address and data of one AXI write, each with its own delay
  task automatic axi_offer_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                 input bit immediate);
    int aw_delay;
    int w_delay;
    bit aw_done;
    bit w_done;
    longint aw_mark;
    longint w_mark;
    pick_delay(immediate, aw_delay);
    pick_delay(immediate, w_delay);
    aw_done = 0;
    w_done = 0;
    aw_mark = aw_handshakes;
    w_mark = w_handshakes;
    if (!immediate) begin
      axi_step();
    end
    while (!aw_done || !w_done) begin
      if (!aw_done) begin
        if (s_axi_awvalid && aw_handshakes != aw_mark) begin
          s_axi_awvalid = 0;
          aw_done = 1;
        end
        else if (!s_axi_awvalid && aw_delay > 0) begin
          aw_delay = aw_delay - 1;
        end
        else if (!s_axi_awvalid) begin
          s_axi_awaddr = address;
          s_axi_awvalid = 1;
        end
      end
      if (!w_done) begin
        if (s_axi_wvalid && w_handshakes != w_mark) begin
          s_axi_wvalid = 0;
          w_done = 1;
        end
        else if (!s_axi_wvalid && w_delay > 0) begin
          w_delay = w_delay - 1;
        end
        else if (!s_axi_wvalid) begin
          s_axi_wdata = data;
          s_axi_wstrb = strobes;
          s_axi_wvalid = 1;
        end
      end
      if (!aw_done || !w_done) begin
        axi_step();
      end
    end
  endtask

  // Perform one AXI write and give the edge at which both halves were taken
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           input bit immediate, output logic [1:0] response, output longint taken_edge);
    longint b_mark;
    b_mark = b_handshakes;
    axi_offer_write(address, data, strobes, immediate);
    taken_edge = last_aw_edge > last_w_edge ? last_aw_edge : last_w_edge;
    while (b_handshakes == b_mark) begin
      axi_step();
    end
    response = last_bresp;
  endtask

  // Offer the address of one AXI read
  task automatic axi_offer_read(input logic [11:0] address, input bit immediate);
    int ar_delay;
    longint ar_mark;
    pick_delay(immediate, ar_delay);
    ar_mark = ar_handshakes;
    if (!immediate) begin
      axi_step();
    end
    repeat (ar_delay) begin
      axi_step();
    end
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    do begin
      axi_step();
    end while (ar_handshakes == ar_mark);
    s_axi_arvalid = 0;
  endtask

  // Perform one AXI read and give the edge at which the address was taken
  task automatic axi_read(input logic [11:0] address, input bit immediate,
                          output logic [31:0] data, output logic [1:0] response, output longint taken_edge);
    longint r_mark;
    r_mark = r_handshakes;
    axi_offer_read(address, immediate);
    taken_edge = last_ar_edge;
    while (r_handshakes == r_mark) begin
      axi_step();
    end
    data = last_rdata;
    response = last_rresp;
  endtask

  // Offer queued transfers in order, without waiting for their responses
  initial begin
    logic [63:0] word;
    forever begin
      while (offer_queue.size() == 0) begin
        core_step();
      end
      word = offer_queue[0];
      if (word[50]) begin
        axi_offer_write(word[43:32], word[31:0], event_strobes(word), 0);
      end
      else begin
        axi_offer_read(word[43:32], 0);
      end
      void'(offer_queue.pop_front());
    end
  end

  // Wait until every queued transfer has its response
  task automatic drain_queue();
    while (offer_queue.size() != 0 || write_responses.size() != 0 || read_responses.size() != 0) begin
      core_step();
    end
  endtask

  // Check the response of a queued write
  task automatic check_queued_write(input logic [63:0] word, input logic [1:0] response);
    if (word[49] && (response === RESP_OKAY || response === RESP_SLVERR)) begin
      return;
    end
    check_response("queued write", word[43:32], response, word[48]);
  endtask

  // Check the response of a queued read
  task automatic check_queued_read(input logic [63:0] word, input logic [1:0] response, input logic [31:0] data);
    check_response("queued read", word[43:32], response, word[48]);
    if (!word[48] && !word[49] && data !== word[31:0]) begin
      fail($sformatf("queued read of 0x%03h returned %08h, expected %08h", word[43:32], data, word[31:0]));
    end
  endtask

  // Check a response code
  task automatic check_response(input string kind, input logic [11:0] address, input logic [1:0] response,
                                input bit expect_error);
    logic [1:0] wanted;
    wanted = expect_error ? RESP_SLVERR : RESP_OKAY;
    if (response !== wanted) begin
      fail($sformatf("%s of 0x%03h answered %b, expected %b", kind, address, response, wanted));
    end
  endtask

  // Record of the latest write offered around a core reset
  bit reset_write_seen = 0;
  logic [11:0] reset_write_address = 0;
  logic [31:0] reset_write_data = 0;
  logic [1:0] reset_write_response = 0;
  bit reset_write_late = 0;

  // Run AXI_WRITE
  task automatic run_axi_write(input logic [63:0] word, input bit immediate);
    logic [1:0] response;
    longint taken_edge;
    if (!immediate) begin
      drain_queue();
    end
    axi_write(word[43:32], word[31:0], event_strobes(word), immediate, response, taken_edge);

    // Accept either response when the case leaves it open
    if (word[49] && (response === RESP_OKAY || response === RESP_SLVERR)) begin
      return;
    end
    check_response("write", word[43:32], response, word[48]);
  endtask

  // Run AXI_READ
  task automatic run_axi_read(input logic [63:0] word, input bit immediate);
    logic [31:0] data;
    logic [1:0] response;
    longint taken_edge;
    if (!immediate) begin
      drain_queue();
    end
    axi_read(word[43:32], immediate, data, response, taken_edge);

    // Set the condition from a condition read
    if (word[46]) begin
      check_response("condition read", word[43:32], response, 0);
      condition = (data & word[31:0]) != 0;
      $display("condition read of 0x%03h: %08h under mask %08h, condition %0d", word[43:32], data, word[31:0],
               condition);
      return;
    end

    // Accept either response for an unchecked read racing a core reset
    if (immediate && word[49] && (response === RESP_OKAY || response === RESP_SLVERR)) begin
      return;
    end
    if (word[47] && response === RESP_SLVERR) begin
      return;
    end
    check_response("read", word[43:32], response, word[48]);
    if (word[51]) begin
      check_read_back(word, data);
    end
    else if (!word[48] && !word[49] && data !== word[31:0]) begin
      fail($sformatf("read of 0x%03h returned %08h, expected %08h", word[43:32], data, word[31:0]));
    end
  endtask

  // Check a register written around a core reset. A write taken after core_down
  // rose and answered OKAY must hold, a refused one must not, and one taken before
  // may have been performed and then cleared by the reset.
  task automatic check_read_back(input logic [63:0] word, input logic [31:0] data);
    if (!reset_write_seen || reset_write_address != word[43:32]) begin
      fail($sformatf("read-back of 0x%03h follows no write around a core reset", word[43:32]));
    end
    $display("read-back of 0x%03h: %08h (written %08h, reset value %08h)", word[43:32], data, reset_write_data,
             word[31:0]);
    if (reset_write_response === RESP_SLVERR && data !== word[31:0]) begin
      fail($sformatf("write of %08h to 0x%03h refused with SLVERR around a core reset, but reads back %08h",
                     reset_write_data, word[43:32], data));
    end
    if (reset_write_response === RESP_OKAY && reset_write_late && data !== reset_write_data) begin
      fail($sformatf("write of %08h to 0x%03h taken after core_down answered OKAY, but reads back %08h",
                     reset_write_data, word[43:32], data));
    end
    if (data !== word[31:0] && data !== reset_write_data) begin
      fail($sformatf("0x%03h reads back %08h after a write of %08h around a core reset (reset value %08h)",
                     word[43:32], data, reset_write_data, word[31:0]));
    end
  endtask

  // Run AXI_POLL
  task automatic run_axi_poll(input logic [63:0] word);
    logic [31:0] data;
    logic [1:0] response;
    longint start;
    longint taken_edge;
    drain_queue();
    start = core_cycle;
    forever begin
      axi_read(word[43:32], 0, data, response, taken_edge);
      check_response("poll", word[43:32], response, 0);
      if ((data & word[31:0]) == 0) begin
        break;
      end
      if (core_cycle - start > POLL_CYCLES) begin
        fail($sformatf("poll of 0x%03h still reads %08h under mask %08h after %0d cycles",
                       word[43:32], data, word[31:0], POLL_CYCLES));
      end
    end
  endtask

  // Run FIGURE_READ
  task automatic run_figure_read(input logic [63:0] word);
    logic [31:0] data;
    logic [1:0] response;
    longint taken_edge;
    drain_queue();
    axi_read(word[43:32], 0, data, response, taken_edge);
    check_response("figure read", word[43:32], response, 0);
    if (word[7:0] == 8'd1) begin
      if (int'(data) > figure_pass_cycles) begin
        figure_pass_cycles = int'(data);
      end
    end
    else if (word[7:0] == 8'd2) begin
      // Keep the shortest pass, because an indirect write in flight can lengthen one
      $display("pass length read: %0d cycles", data);
      if (data != 0 && (pass_length < 0 || int'(data) < pass_length)) begin
        pass_length = int'(data);
      end
    end
    else begin
      fail($sformatf("figure id %0d is not defined", word[7:0]));
    end
  endtask

  // Offer one report until it is accepted
  task automatic send_report(input logic [39:0] data);
    longint mark;
    mark = rpt_handshakes;
    rpt_data = data;
    rpt_valid = 1;
    do begin
      core_step();
    end while (rpt_handshakes == mark);
  endtask

  // Print the frame that a strobe closes
  task automatic close_frame();
    $display("frame %0d at cycle %0d: %0d reports accepted, %0d triggers received",
             frame_count, core_cycle, rpt_handshakes - frame_report_mark,
             trg_handshakes - frame_trigger_mark);
    frame_count = frame_count + 1;
    frame_report_mark = rpt_handshakes;
    frame_trigger_mark = trg_handshakes;
  endtask

  // Run a STROBE burst: pulses at every other edge, each high at one edge and low
  // at the next, so that each is a strobe of its own
  task automatic run_strobe_burst(input logic [63:0] word);
    int pulses;
    pulses = int'(word[51:32]);
    if (property_mode) begin
      fail("a strobe burst starts passes that property mode cannot number");
    end
    if (last_strobe_edge == core_cycle) begin
      core_step();
    end
    $display("strobe burst of %0d pulses from cycle %0d", pulses, core_cycle);
    repeat (pulses) begin
      frame_strobe = 1;
      core_step();
      frame_strobe = 0;
      last_strobe_edge = core_cycle;
      core_step();
      progress_cycle = core_cycle;
    end
    $display("strobe burst ends at cycle %0d", core_cycle);
    close_frame();
  endtask

  // Run STROBE
  task automatic run_strobe(input logic [63:0] word, input bit immediate);
    longint target;

    if (word[18]) begin
      run_strobe_burst(word);
      return;
    end

    // Keep the pin low for one edge between pulses
    if (last_strobe_edge == core_cycle) begin
      core_step();
    end

    // Hold the pulse to its period
    if (word[17] && pass_length < 0) begin
      fail("strobe after the end of a pass, but no pass length has been read");
    end
    if (!immediate && word[15:0] != 0 && last_strobe_edge >= 0) begin
      target = last_strobe_edge + longint'(word[15:0]) + (word[17] ? longint'(pass_length) : 0);
      if (core_cycle + 1 > target) begin
        fail($sformatf("throughput miss: strobe due at edge %0d with period %0d, reached at edge %0d",
                       target, word[15:0], core_cycle + 1));
      end
      while (core_cycle + 1 < target) begin
        core_step();
      end
    end

    // Pulse frame_strobe for one edge
    frame_strobe = 1;
    core_step();
    frame_strobe = 0;
    last_strobe_edge = core_cycle;
    if (word[16]) begin
      segment_passes = segment_passes + 1;
    end
    close_frame();
  endtask

  // Run TICK
  task automatic run_tick();
    if (last_tick_edge == core_cycle) begin
      core_step();
    end
    tick = 1;
    core_step();
    tick = 0;
    last_tick_edge = core_cycle;
  endtask

  // Run SET_READY
  task automatic run_set_ready(input logic [63:0] word);
    trg_mode = word[3:0];
    bready_mode = word[7:4];
    rready_mode = word[11:8];
    valid_mode = word[15:12];
    ready_seed = word[47:16];
    valid_random = seed_stream(word[47:16], 3);
    ready_reseed = 1;
    $display("ready modes: trg %0d bready %0d rready %0d valid %0d seed %0d",
             trg_mode, bready_mode, rready_mode, valid_mode, ready_seed);
  endtask

  // Drive core_rst_n low for a number of core cycles
  task automatic pulse_core_reset(input int width);
    $display("core reset for %0d cycles at cycle %0d", width, core_cycle);
    core_rst_n = 0;
    core_pin_low = 1;
    core_fall_edge = core_cycle + 1;
    repeat (width) begin
      core_step();
    end
    core_rst_n = 1;
    core_pin_low = 0;
    core_release_edge = core_cycle + 1;

    // Restart pass numbering and the per-group record
    segment_base = segment_base + segment_passes;
    segment_passes = 0;
    drain_open = 0;
    for (int group = 0; group < GROUPS; group++) begin
      group_seen[group] = 0;
    end
  endtask

  // Run CORE_RESET and the offers placed right after it
  task automatic run_core_reset(input logic [63:0] word);
    int report_event;
    int write_event;
    int read_event;
    int strobe_event;
    int next;
    logic [3:0] code;
    drain_queue();
    if (word[32]) begin
      run_core_reset_offset(word);
      return;
    end
    pulse_core_reset(int'(word[15:0]));

    // Gather a report, a write, a read and a strobe that follow the reset
    report_event = -1;
    write_event = -1;
    read_event = -1;
    strobe_event = -1;
    next = event_index + 1;
    while (next < STIM_DEPTH) begin
      code = stim[next][63:60];
      if (code == EVENT_REPORT && report_event < 0) begin
        report_event = next;
      end
      else if (code == EVENT_AXI_WRITE && write_event < 0) begin
        write_event = next;
      end
      else if (code == EVENT_AXI_READ && read_event < 0) begin
        read_event = next;
      end
      else if (code == EVENT_STROBE && strobe_event < 0) begin
        strobe_event = next;
      end
      else begin
        break;
      end
      next = next + 1;
    end

    // Offer them all in the first cycle after release
    fork
      if (report_event >= 0) begin
        send_report(stim[report_event][39:0]);
        rpt_valid = 0;
      end
      if (write_event >= 0) begin
        run_axi_write(stim[write_event], 1);
      end
      if (read_event >= 0) begin
        run_axi_read(stim[read_event], 1);
      end
      if (strobe_event >= 0) begin
        run_strobe(stim[strobe_event], 1);
      end
    join
    event_index = next - 1;
  endtask

  // Name a response for messages
  function automatic string response_text(input logic [1:0] response);
    return response === RESP_OKAY ? "OKAY" : (response === RESP_SLVERR ? "SLVERR" : $sformatf("%b", response));
  endfunction

  // Run CORE_RESET with the write and the read that follow it offered at a fixed
  // offset from the first low sample. A transfer taken at or after the earliest
  // edge of the core logic reset waited through the reset and must end with OKAY.
  // One taken after core_down rose cannot have been performed before the reset.
  task automatic run_core_reset_offset(input logic [63:0] word);
    int offset;
    longint base;
    longint offer_edge;
    longint fall_edge;
    logic [63:0] write_word;
    logic [63:0] read_word;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    longint write_edge;
    longint read_edge;
    offset = int'($signed(word[31:24]));
    write_word = stim[event_index + 1];
    read_word = stim[event_index + 2];
    if (write_word[63:60] != EVENT_AXI_WRITE || read_word[63:60] != EVENT_AXI_READ) begin
      fail("a core reset with an offset must be followed by an AXI write and an AXI read");
    end

    // Place the valids on an axi edge and the first low sample offset edges before
    axi_step();
    base = core_cycle + 1;
    offer_edge = base + 2 + 2 * (offset > 0 ? (longint'(offset) + 1) / 2 : 64'sd0);
    fall_edge = offer_edge - longint'(offset);
    fork
      begin
        while (core_cycle + 1 < fall_edge) begin
          core_step();
        end
        pulse_core_reset(int'(word[15:0]));
      end
      begin
        while (core_cycle + 1 < offer_edge) begin
          core_step();
        end
        axi_write(write_word[43:32], write_word[31:0], event_strobes(write_word), 1, write_response, write_edge);
      end
      begin
        while (core_cycle + 1 < offer_edge) begin
          core_step();
        end
        axi_read(read_word[43:32], 1, read_data, read_response, read_edge);
      end
    join
    $display("offers at reset offset %0d: write taken at edge %0d answered %s, read taken at edge %0d answered %s %08h",
             offset, write_edge - fall_edge, response_text(write_response), read_edge - fall_edge,
             response_text(read_response), read_data);

    // Check the write and keep it for the read-back
    if (write_response !== RESP_OKAY && write_response !== RESP_SLVERR) begin
      fail($sformatf("write around a core reset answered %b", write_response));
    end
    if (write_edge >= fall_edge + CORE_DELAY_CYCLES && write_response !== RESP_OKAY) begin
      fail($sformatf("write of 0x%03h taken %0d edges after the core reset pin fell answered %s",
                     write_word[43:32], write_edge - fall_edge, response_text(write_response)));
    end
    reset_write_seen = 1;
    reset_write_address = write_word[43:32];
    reset_write_data = write_word[31:0];
    reset_write_response = write_response;
    reset_write_late = write_edge >= fall_edge + CORE_DOWN_CYCLES;

    // Check the read, whose register has the same value before and after the reset
    if (read_response !== RESP_OKAY && read_response !== RESP_SLVERR) begin
      fail($sformatf("read around a core reset answered %b", read_response));
    end
    if (read_edge >= fall_edge + CORE_DELAY_CYCLES && read_response !== RESP_OKAY) begin
      fail($sformatf("read of 0x%03h taken %0d edges after the core reset pin fell answered %s",
                     read_word[43:32], read_edge - fall_edge, response_text(read_response)));
    end
    if (read_response === RESP_OKAY && read_data !== read_word[31:0]) begin
      fail($sformatf("read of 0x%03h around a core reset answered OKAY with %08h, expected %08h",
                     read_word[43:32], read_data, read_word[31:0]));
    end
    event_index = event_index + 2;
  endtask

  // Run AXI_RESET
  task automatic run_axi_reset(input logic [63:0] word);
    drain_queue();
    $display("axi reset for %0d cycles at cycle %0d", word[15:0], core_cycle);
    axi_step();
    axi_rst_n = 0;
    axi_pin_low = 1;
    axi_fall_edge = core_cycle + 1;
    repeat (int'(word[15:0])) begin
      axi_step();
    end
    axi_rst_n = 1;
    axi_pin_low = 0;
    axi_release_edge = core_cycle + 1;
  endtask

  // Run RESYNC
  task automatic run_resync(input logic [63:0] word);
    int index;
    index = int'(word[15:0]);
    if (index > trig_total) begin
      fail($sformatf("resync index %0d beyond the %0d expected triggers", index, trig_total));
    end
    if (next_expected > index) begin
      fail($sformatf("resync to %0d, but trigger %0d has already arrived", index, next_expected - 1));
    end
    if (next_expected < index) begin
      $display("resync: triggers %0d to %0d no longer expected", next_expected, index - 1);
    end
    next_expected = index;
  endtask

  // Run WAIT_TRIGGERS
  task automatic run_wait_triggers(input logic [63:0] word);
    int index;
    longint start;
    index = int'(word[15:0]);
    start = core_cycle;
    if (!property_mode && index > trig_total) begin
      fail($sformatf("wait for trigger %0d beyond the %0d expected triggers", index, trig_total));
    end
    while (property_mode ? trg_handshakes < longint'(index) : next_expected < index) begin
      if (core_cycle - start >= longint'(word[47:16])) begin
        fail($sformatf("triggers up to %0d not received within %0d cycles (%0d received)",
                       index, word[47:16], property_mode ? int'(trg_handshakes) : next_expected));
      end
      core_step();
      progress_cycle = core_cycle;
    end
  endtask

  // Check the final request of every group
  task automatic check_final_state();
    int final_pass;
    int first_pass;
    logic [7:0] wanted;
    logic [7:0] seen;
    if (segment_passes == 0) begin
      return;
    end
    final_pass = segment_base + segment_passes - 1;
    first_pass = segment_base;
    if (final_pass >= req_passes) begin
      fail($sformatf("final pass %0d is beyond the %0d passes of the request table", final_pass, req_passes));
    end
    for (int group = 0; group < GROUPS; group++) begin
      wanted = req[1 + final_pass * GROUPS + group][7:0] & 8'hF7;
      seen = group_seen[group] ? group_last[group] : (req[1 + first_pass * GROUPS + group][7:0] & 8'hF7);
      if (seen !== wanted) begin
        fail($sformatf("group %0d last reported request %0d signal %0d, latest pass has request %0d signal %0d",
                       group, seen[7:4], seen[2:0], wanted[7:4], wanted[2:0]));
      end
    end
  endtask

  // Run END
  task automatic run_end();
    drain_queue();
    repeat (int'(END_CYCLES)) begin
      core_step();
      progress_cycle = core_cycle;
    end
    if (property_mode) begin
      check_final_state();
    end
    else if (next_expected != trig_total) begin
      fail($sformatf("%0d of %0d expected triggers received, next missing %s", next_expected, trig_total,
                     trigger_text(trig[next_expected + 1])));
    end
    $display("end at cycle %0d: %0d reports accepted, %0d triggers received, %0d frames",
             core_cycle, rpt_handshakes, trg_handshakes, frame_count);
    $display("axi: at most %0d writes and %0d reads waiting for their responses", most_writes_open,
             most_reads_open);
    if (figure_pass_cycles >= 0) begin
      $display("FIGURE pass_cycles %0d", figure_pass_cycles);
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
    forever begin
      @(negedge core_clk);
    end
  endtask

  // Tell whether a case file can be opened
  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  // Load the case files
  task automatic load_case();
    string base;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    base = {"tests/cases/", test_name};
    for (int index = 0; index < STIM_DEPTH; index++) begin
      stim[index] = '0;
    end
    trig[0] = 0;
    req[0] = 0;
    if (!file_present({base, ".stim"})) begin
      fail($sformatf("cannot read %s.stim", base));
    end
    $readmemh({base, ".stim"}, stim);
    if (file_present({base, ".trig"})) begin
      $readmemh({base, ".trig"}, trig);
    end
    if (file_present({base, ".req"})) begin
      $readmemh({base, ".req"}, req);
    end
    trig_total = int'(trig[0]);
    req_passes = int'(req[0]);
    if (trig_total >= TRIG_DEPTH || req_passes * GROUPS >= REQ_DEPTH) begin
      fail($sformatf("case %s is larger than the bench tables", test_name));
    end
    $display("case %s: %0d expected triggers, %0d request tables", test_name, trig_total, req_passes);
  endtask

  // Interpret the event file
  initial begin
    logic [63:0] word;
    logic [3:0] code;

    // Hold inputs and both resets
    core_rst_n = 0;
    axi_rst_n = 0;
    rpt_valid = 0;
    rpt_data = '0;
    trg_ready = 0;
    frame_strobe = 0;
    tick = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_seen[group] = 0;
      group_last[group] = 0;
    end
    load_case();

    // Release both resets
    repeat (START_RESET_CYCLES) begin
      core_step();
    end
    core_rst_n = 1;
    axi_rst_n = 1;
    core_pin_low = 0;
    axi_pin_low = 0;
    core_release_edge = core_cycle + 1;
    axi_release_edge = core_cycle + 1;
    progress_cycle = core_cycle;

    // Execute events in order
    forever begin
      if (event_index >= STIM_DEPTH) begin
        fail("event file ends without END");
      end
      word = stim[event_index];
      code = word[63:60];
      if (word == 0) begin
        fail("event file ends without END");
      end
      if ((word[57] && !condition) || (word[56] && condition)) begin
        $display("event %0d skipped: it runs only when the condition is %0d", event_index, word[57]);
        event_index = event_index + 1;
        continue;
      end
      if (code != EVENT_REPORT) begin
        rpt_valid = 0;
      end
      progress_cycle = core_cycle;
      case (code)
        EVENT_AXI_QUEUE: begin
          if (write_responses.size() + read_responses.size() >= QUEUE_DEPTH) begin
            fail($sformatf("more than %0d queued AXI transfers", QUEUE_DEPTH));
          end
          offer_queue.push_back(word);
          if (word[50]) begin
            write_responses.push_back(word);
          end
          else begin
            read_responses.push_back(word);
          end
        end
        EVENT_AXI_WRITE: run_axi_write(word, 0);
        EVENT_AXI_READ: run_axi_read(word, 0);
        EVENT_AXI_POLL: run_axi_poll(word);
        EVENT_SET_READY: run_set_ready(word);
        EVENT_REPORT: send_report(word[39:0]);
        EVENT_STROBE: run_strobe(word, 0);
        EVENT_TICK: run_tick();
        EVENT_WAIT: begin
          repeat (int'(word[31:0])) begin
            core_step();
            progress_cycle = core_cycle;
          end
        end
        EVENT_CORE_RESET: run_core_reset(word);
        EVENT_AXI_RESET: run_axi_reset(word);
        EVENT_RESYNC: run_resync(word);
        EVENT_WAIT_TRIGGERS: run_wait_triggers(word);
        EVENT_FIGURE_READ: run_figure_read(word);
        EVENT_CHECK_MODE: begin
          if (property_mode && !word[0]) begin
            check_final_state();
          end
          property_mode = word[0];
          drain_open = 0;
          $display("trigger check mode: %s", property_mode ? "property" : "exact");
        end
        EVENT_END: run_end();
        default: fail($sformatf("event word %016h has no defined code", word));
      endcase
      event_index = event_index + 1;
    end
  end

endmodule

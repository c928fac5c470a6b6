// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 12,
  parameter int MAX_LENGTH = 1024,
  parameter int PATTERN = 96
);

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  CYCLES = MAX_LENGTH + PATTERN;

  logic              core_clk = 1'b0;
  logic              axi_clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire               rpt_ready;
  wire               trg_valid;
  wire [31:0]        trg_data;
  wire               irq;
  wire               s_axi_awready;
  wire               s_axi_wready;
  wire               s_axi_bvalid;
  wire [1:0]         s_axi_bresp;
  wire               s_axi_arready;
  wire               s_axi_rvalid;
  wire [31:0]        s_axi_rdata;
  wire [1:0]         s_axi_rresp;

  pce dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (1'b1),
    .axi_rst_n     (1'b1),
    .rpt_valid     (1'b0),
    .rpt_ready     (rpt_ready),
    .rpt_data      (40'd0),
    .trg_valid     (trg_valid),
    .trg_ready     (1'b0),
    .trg_data      (trg_data),
    .frame_strobe  (1'b0),
    .tick          (1'b0),
    .irq           (irq),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .test_mode     (test_mode),
    .scan_out      (scan_out)
  );

  // Run both clocks at the shift period with aligned edges
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD / 2) axi_clk = ~axi_clk;

  int          lengths [CHAINS];
  logic [15:0] state [CHAINS];
  logic        sent [CHAINS][CYCLES];
  logic        seen [CHAINS][CYCLES];
  int          cycles;
  int          errors = 0;

  // Step one chain's pattern, a 16-bit LFSR seeded by the chain number
  function automatic logic [15:0] step(input logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // Find the delay after which a chain's output repeats its input
  // The search avoids a return from inside the loops, which crashes vvp.
  function automatic int delay_of(input int chain);
    int found;
    bit match;
    found = -1;
    for (int delay = 1; delay + PATTERN / 2 <= cycles && found < 0; delay++) begin
      match = 1'b1;
      for (int k = delay; k < cycles; k++) begin
        if (seen[chain][k] !== sent[chain][k - delay]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        found = delay;
      end
    end
    return found;
  endfunction

  // Compare one chain's output with its input delayed by the chain length
  task automatic check_chain(input int chain);
    int length = lengths[chain];
    int wrong = 0;
    int first = -1;
    int delay;
    string result;
    for (int k = length; k < cycles; k++) begin
      if (seen[chain][k] !== sent[chain][k - length]) begin
        wrong++;
        first = (first < 0) ? k : first;
      end
    end
    if (wrong == 0) begin
      $display("scan_shift: chain %0d, %0d flops, pattern out after %0d cycles, pass", chain, length, length);
    end else begin
      delay = delay_of(chain);
      result = "pattern never seen";
      if (delay > 0) begin
        result = $sformatf("pattern out after %0d cycles", delay);
      end
      errors++;
      $display("scan_shift: FAIL chain %0d, %0d flops, %0d of %0d bits wrong from cycle %0d, %s",
               chain, length, wrong, cycles - length, first, result);
    end
  endtask

  initial begin : shift
    string path;
    int longest;

    // Read the traced chain lengths
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("scan_shift: FAIL no +lengths file");
      $fatal(1);
    end
    $readmemh(path, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $display("scan_shift: FAIL chain %0d has length %0d in %s", chain, lengths[chain], path);
        $fatal(1);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      state[chain] = 16'hACE1 ^ 16'((chain + 1) * 16'h0F1D);
    end
    cycles = longest + PATTERN;
    $display("scan_shift: shifting %0d chains for %0d cycles at %0.1f ns", CHAINS, cycles, SHIFT_PERIOD);

    // Drive a new bit at each falling edge and sample what the last rising edge shifted out
    for (int k = 0; k < cycles; k++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][k] = scan_out[chain];
        sent[chain][k] = state[chain][0];
        scan_in[chain] = state[chain][0];
        state[chain] = step(state[chain]);
      end
      if (k % 256 == 255) begin
        $display("scan_shift: %0d of %0d cycles shifted", k + 1, cycles);
      end
    end

    // Check every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end

    if (errors != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains wrong", errors, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: pass, %0d chains", CHAINS);
    $finish;
  end

endmodule

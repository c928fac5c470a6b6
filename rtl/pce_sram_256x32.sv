// Wrapper of the 32x256 dual-port SRAM
module pce_sram_256x32 #(
  parameter bit PORT1_USED = 1
) (
  input  logic        clk,
  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [3:0]  p0_mask,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_enable,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] p0_dout;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] p1_dout;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        p1_clk;
  logic        p1_select_n;
  logic [7:0]  p1_macro_addr;
  logic        p0_read_q;

  // Instantiate the macro
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (~p0_enable),
    .web0   (~p0_write),
    .wmask0 (p0_mask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_dout),
    .clk1   (p1_clk),
    .csb1   (p1_select_n),
    .addr1  (p1_macro_addr),
    .dout1  (p1_dout)
  );

  // Register port 0 read data
  // The wrapper has no reset input, so these flops are left without one.
  // Read data is only valid after a read has completed anyway.
  always_ff @(posedge clk) begin
    p0_read_q <= p0_enable & ~p0_write;
  end

  always_ff @(posedge clk) begin
    if (p0_read_q) begin
      p0_rdata <= p0_dout;
    end
  end

  // Register port 1 read data
  if (PORT1_USED) begin : g_port1
    logic p1_read_q;

    assign p1_clk        = clk;
    assign p1_select_n   = ~p1_enable;
    assign p1_macro_addr = p1_addr;

    always_ff @(posedge clk) begin
      p1_read_q <= p1_enable;
    end

    always_ff @(posedge clk) begin
      if (p1_read_q) begin
        p1_rdata <= p1_dout;
      end
    end
  end else begin : g_port1_tied
    assign p1_clk        = 1'b0;
    assign p1_select_n   = 1'b1;
    assign p1_macro_addr = '0;
    assign p1_rdata      = '0;
  end

  // Check that no write meets a read of its address
  always @(posedge clk) begin
    if (p0_enable && p0_write && p1_enable) begin
      assert (p0_addr != p1_addr)
        else $error("%m: port 0 write and port 1 read of address %0d in one cycle", p0_addr);
    end
  end

endmodule

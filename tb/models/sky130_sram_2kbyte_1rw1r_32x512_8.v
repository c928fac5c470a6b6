// Simulation model of the 32x512 dual-port SRAM macro
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  localparam WORDS = 512;
  localparam ADDR_BITS = 9;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input                  clk0;
  input                  csb0;
  input                  web0;
  input  [3:0]           wmask0;
  input  [ADDR_BITS-1:0] addr0;
  input  [31:0]          din0;
  output [31:0]          dout0;
  input                  clk1;
  input                  csb1;
  input  [ADDR_BITS-1:0] addr1;
  output [31:0]          dout1;

  reg [31:0]          memory [0:WORDS-1];
  reg [31:0]          dout0;
  reg [31:0]          dout1;
  reg                 select0;
  reg                 write0;
  reg [3:0]           mask0;
  reg [ADDR_BITS-1:0] address0;
  reg [31:0]          data0;
  reg                 select1;
  reg [ADDR_BITS-1:0] address1;
  integer             byte_index;

  // Latch port 0 inputs
  always @(posedge clk0) begin
    select0  <= !csb0;
    write0   <= !web0;
    mask0    <= wmask0;
    address0 <= addr0;
    data0    <= din0;
  end

  // Latch port 1 inputs
  always @(posedge clk1) begin
    select1  <= !csb1;
    address1 <= addr1;
  end

  // Write or read port 0 in the second half of the cycle
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
        if (mask0[byte_index]) begin
          memory[address0][byte_index*8 +: 8] <= data0[byte_index*8 +: 8];
        end
      end
    end
    if (select0 && !write0) begin
      dout0 <= memory[address0];
    end
  end

  // Read port 1 in the second half of the cycle
  always @(negedge clk1) begin
    if (select1) begin
      dout1 <= memory[address1];
    end
  end

endmodule

// Reset synchronizer
module pce_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_sync_n
);

  logic [1:0] stage;

  // Sample the raw reset
  // Both edges of the reset pass through the two flops, so the flops have
  // no asynchronous clear of their own.
  always_ff @(posedge clk) begin
    stage <= {stage[0], reset_n};
  end

  // Hold the reset released in test mode
  assign reset_sync_n = stage[1] | test_mode;

endmodule

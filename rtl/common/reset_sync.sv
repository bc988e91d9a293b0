// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic held;

  // Sample the raw reset level in two flops
  // The kit's scan flops have no asynchronous reset, so assertion also waits for the clock.
  always_ff @(posedge clk) begin
    meta <= rst_n;
    held <= meta;
  end

  // Bypass in test mode
  assign rst_n_sync = test_mode ? rst_n : held;

endmodule

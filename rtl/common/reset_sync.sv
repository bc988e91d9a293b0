// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic held;
  logic test_mode_n;

  // Sample the raw reset level in two flops
  // The kit's scan flops have no asynchronous reset, so assertion also waits for the clock.
  always_ff @(posedge clk) begin
    meta <= rst_n;
    held <= meta;
  end

  // Bypass in test mode
  // The bypass is built from kit cells, because synthesis otherwise adds a consensus term
  // (rst_n and held) that lets the raw reset reach the logic beside the synchronizer.
  INVx1_ASAP7_75t_R u_test_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (held),
    .Y  (rst_n_sync)
  );

endmodule

// Reset synchronizers and peer flags

module reset_control (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic core_rst_n,
  output logic fabric_rst_n,
  output logic core_in_reset_h,
  output logic core_state_known_h,
  output logic fabric_in_reset_c
);

  logic core_in_reset;
  logic fabric_in_reset;
  logic [1:0] core_flag_age;

  // Synchronize each reset in its own domain
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_n_sync (fabric_rst_n)
  );

  // Carry each reset into the other domain
  // The core flag leaves the fabric reset at 0, and it shows the core's state only once it has
  // sampled that state twice, so the slave waits for core_state_known_h before it decides.
  assign core_in_reset = ~core_rst_n;
  assign fabric_in_reset = ~fabric_rst_n;

  sync_bit #(.RESET_VALUE(1'b0)) u_core_flag (
    .clk   (hclk),
    .rst_n (fabric_rst_n),
    .d     (core_in_reset),
    .q     (core_in_reset_h)
  );

  // Mark the core flag valid two fabric cycles after the fabric reset
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      core_flag_age <= 2'b00;
    end else begin
      core_flag_age <= {core_flag_age[0], 1'b1};
    end
  end

  assign core_state_known_h = core_flag_age[1];

  sync_bit #(.RESET_VALUE(1'b1)) u_fabric_flag (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (fabric_in_reset),
    .q     (fabric_in_reset_c)
  );

endmodule

// Macro clock check

module macro_clock_check #(
  parameter string NAME = "macro"
) (
  input  logic clk,
  input  logic scan_en,
  input  logic macro_clk,
  input  logic ce_in,
  input  logic report,
  output logic mismatch,
  output logic used,
  output logic scanned
);

  int   edges = 0;
  int   edges_counted = 0;
  int   checked = 0;
  int   enabled = 0;
  int   scan_cycles = 0;
  int   pulses = 0;
  int   errors = 0;
  logic sampled = 1'b0;
  logic sampled_enable;
  logic sampled_scan;

  assign mismatch = (errors != 0);
  assign used = (enabled != 0);
  assign scanned = (scan_cycles != 0);

  // Count the rising edges at the macro's clock pin
  always @(posedge macro_clk) begin
    edges++;
  end

  // Sample the enables at each edge of the source clock
  always @(posedge clk) begin
    sampled_enable = ce_in;
    sampled_scan = scan_en;
    sampled = 1'b1;
  end

  // Compare each cycle's pulses with its enables
  // A gated clock can only rise while the source clock is high, so the falling edge closes the cycle.
  always @(negedge clk) begin
    if (sampled) begin
      int   cycle_pulses;
      logic want;
      cycle_pulses = edges - edges_counted;
      edges_counted = edges;
      want = sampled_enable | sampled_scan;
      checked++;
      pulses += cycle_pulses;
      if (sampled_scan === 1'b1) begin
        scan_cycles++;
      end else if (sampled_enable === 1'b1) begin
        enabled++;
      end
      if ($isunknown({sampled_enable, sampled_scan}) || cycle_pulses != (want ? 1 : 0)) begin
        errors++;
        if (errors <= 3) begin
          $display("clock gate check: %s at cycle %0d: pulse count %0d with ce_in %b and scan_en %b", NAME, checked,
                   cycle_pulses, sampled_enable, sampled_scan);
        end
      end
    end
  end

  // Print the counts when asked
  always @(posedge report) begin
    $display("clock gate check: %s: %0d cycles, %0d enabled, %0d with scan_en, %0d pulses, %0d mismatches", NAME,
             checked, enabled, scan_cycles, pulses, errors);
    if (enabled == 0) begin
      $display("clock gate check: %s was never enabled", NAME);
    end
    if (scan_cycles == 0) begin
      $display("clock gate check: %s saw no cycle with scan_en", NAME);
    end
  end

endmodule

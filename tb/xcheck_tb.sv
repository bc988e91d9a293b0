// Four-state reset check
`timescale 1ns/1ps

module xcheck_tb;

  // Clocks at their functional periods, hclk at an odd phase
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // Inputs held idle; everything else starts unknown
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [12:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         precoder_ready = 1'b0;
  wire          coded_ready;
  wire          precoder_valid;
  wire  [7:0]   precoder_lane_valid;
  wire  [95:0]  precoder_i;
  wire  [95:0]  precoder_q;
  wire  [95:0]  precoder_tone;
  wire  [23:0]  precoder_stream;
  wire  [1:0]   precoder_radio;
  wire          precoder_last;
  wire  [35:0]  scan_out;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          ahb_irq;

  tone_mapper dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (36'd0),
    .scan_out            (scan_out),
    .coded_data          (64'd0),
    .coded_radio         (2'd0),
    .coded_last          (1'b0),
    .coded_valid         (1'b0),
    .coded_ready         (coded_ready),
    .precoder_valid      (precoder_valid),
    .precoder_ready      (precoder_ready),
    .precoder_lane_valid (precoder_lane_valid),
    .precoder_i          (precoder_i),
    .precoder_q          (precoder_q),
    .precoder_tone       (precoder_tone),
    .precoder_stream     (precoder_stream),
    .precoder_radio      (precoder_radio),
    .precoder_last       (precoder_last),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (1'b0),
    .ahb_hsize           (3'd2),
    .ahb_hburst          (3'd0),
    .ahb_hprot           (4'd3),
    .ahb_hwdata          (32'd0),
    .ahb_hready          (1'b1),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_irq             (ahb_irq)
  );

  int failures = 0;
  int checks = 0;

  task automatic check_controls(input string phase);
    logic [14:0] controls;
    controls = {coded_ready, precoder_valid, precoder_last, precoder_lane_valid, ahb_hreadyout, ahb_hresp,
                ahb_irq};
    checks++;
    if ($isunknown(controls)) begin
      failures++;
      if (failures <= 10)
        $display("XCHECK unknown %s at %0t: coded_ready %b precoder_valid %b precoder_last %b lane_valid %b hreadyout %b hresp %b irq %b",
                 phase, $time, coded_ready, precoder_valid, precoder_last, precoder_lane_valid, ahb_hreadyout,
                 ahb_hresp, ahb_irq);
    end
  endtask

  initial begin
    // Hold both resets for their minimum length of 16 hclk cycles
    #0.2;
    $display("XCHECK both resets held, outputs at the start: coded_ready %b precoder_valid %b hreadyout %b",
             coded_ready, precoder_valid, ahb_hreadyout);
    repeat (10) @(negedge hclk);
    check_controls("in reset");
    #15.0;
    check_controls("in reset");

    // Release and watch every control output
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    $display("XCHECK resets released at %0t", $time);
    // Keep precoder_ready low for a while, so that a valid bit without reset cannot clear itself.
    repeat (100) begin
      @(negedge clk);
      check_controls("after reset");
    end
    precoder_ready = 1'b1;
    repeat (100) begin
      @(negedge clk);
      check_controls("after reset");
    end

    // Read the identity register once
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = 13'h000;
    ahb_htrans = 2'b10;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if ($isunknown(ahb_hrdata) || ahb_hrdata !== 32'h544D_0103) begin
      failures++;
      $display("XCHECK identity read gave %h", ahb_hrdata);
    end
    repeat (20) begin
      @(negedge clk);
      check_controls("after a read");
    end

    if (failures == 0) begin
      $display("XCHECK PASS %0d samples of the control outputs", checks);
    end else begin
      $display("XCHECK FAIL %0d of %0d samples hold an unknown control output", failures, checks);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule

// Partition status testbench
`timescale 1ns/1ps

module partition_status_tb;

  real clk_period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Design ports
  logic         rst_n = 1'b0;
  logic [1:0]   store_valid = '0;
  logic [19:0]  store_addr = '0;
  logic [127:0] store_data = '0;
  logic         job_valid = 1'b0;
  wire          job_ready;
  logic         job_last = 1'b0;
  logic         job_buffer = 1'b0;
  logic         job_active = 1'b0;
  logic [2:0]   job_ru = '0;
  logic         job_coding = 1'b0;
  logic [2:0]   job_modulation = '0;
  logic [2:0]   job_iss = '0;
  logic [9:0]   job_offset = '0;
  logic [11:0]  job_tone_base = '0;
  wire          point_valid;
  logic         point_ready = 1'b0;
  wire  [1:0]   point_lane_valid;
  wire  [23:0]  point_i;
  wire  [23:0]  point_q;
  wire  [23:0]  point_tone;
  wire          point_last;
  wire  [1:0]   status_released;
  wire          status_idle;
  wire  [7:0]   scan_out;

  tone_partition dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .store_valid      (store_valid),
    .store_addr       (store_addr),
    .store_data       (store_data),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_last         (job_last),
    .job_buffer       (job_buffer),
    .job_active       (job_active),
    .job_ru           (job_ru),
    .job_coding       (job_coding),
    .job_modulation   (job_modulation),
    .job_iss          (job_iss),
    .job_offset       (job_offset),
    .job_tone_base    (job_tone_base),
    .point_valid      (point_valid),
    .point_ready      (point_ready),
    .point_lane_valid (point_lane_valid),
    .point_i          (point_i),
    .point_q          (point_q),
    .point_tone       (point_tone),
    .point_last       (point_last),
    .status_released  (status_released),
    .status_idle      (status_idle)
  );

  int entries = 0;
  int lasts = 0;
  int releases = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // Count entries and releases
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (point_valid === 1'b1 && point_ready === 1'b1) begin
        entries++;
        if (point_lane_valid !== 2'b00 || point_i !== '0 || point_q !== '0 || point_tone !== '0)
          fail("entry of an inactive descriptor carries a tone");
        lasts += point_last;
      end
      releases += int'(status_released[0]) + int'(status_released[1]);
    end
  end

  initial begin
    #300us;
    fail("watchdog");
  end

  initial begin
    #(40.0 * clk_period_ns);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // Check the idle state after reset
    $display("[%0t] idle after reset", $time);
    if (status_idle !== 1'b1 || point_valid !== 1'b0 || status_released !== 2'b00)
      fail("status_idle low, or an output active, after reset");

    // Offer an inactive RU26 descriptor and hold point_ready low
    job_valid = 1'b1;
    job_last = 1'b1;
    job_buffer = 1'b1;
    job_ru = 3'd0;
    while (job_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    job_valid = 1'b0;
    repeat (40) @(negedge clk);
    $display("[%0t] entries held by point_ready", $time);
    if (status_idle !== 1'b0)
      fail("status_idle high while entries wait");

    // Drain the entries
    point_ready = 1'b1;
    repeat (40) @(negedge clk);
    $display("[%0t] %0d entries, %0d last, %0d releases", $time, entries, lasts, releases);
    if (entries != 12 || lasts != 1 || releases != 1)
      fail("an RU26 descriptor must give 12 entries, one last and one release");
    if (status_idle !== 1'b1)
      fail("status_idle low after the entries drained");
    $display("BENCH PASS");
    $finish;
  end

endmodule

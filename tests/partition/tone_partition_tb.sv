// Partition unit bench

`timescale 1ns / 1ps

module tone_partition_tb;

  localparam int WORDS = 1024;
  localparam int MAX_JOBS = 512;
  localparam int MAX_ENTRIES = 65536;
  localparam logic [79:0] END = {80{1'b1}};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   store_valid = '0;
  logic [19:0]  store_addr = '0;
  logic [127:0] store_data = '0;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic         job_last = 1'b0;
  logic         job_buffer = 1'b0;
  logic         job_active = 1'b0;
  logic [2:0]   job_ru = '0;
  logic         job_coding = 1'b0;
  logic [2:0]   job_modulation = '0;
  logic [2:0]   job_iss = '0;
  logic [9:0]   job_offset = '0;
  logic [11:0]  job_tone_base = '0;
  logic         point_valid;
  logic         point_ready = 1'b0;
  logic [1:0]   point_lane_valid;
  logic [23:0]  point_i;
  logic [23:0]  point_q;
  logic [23:0]  point_tone;
  logic         point_last;
  logic [1:0]   status_released;
  logic         status_idle;
  logic [7:0]   scan_out;

  always #0.5 clk = !clk;

  tone_partition dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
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

  string       folder;
  logic [63:0] buffer0_words [WORDS];
  logic [63:0] buffer1_words [WORDS];
  logic [79:0] jobs [MAX_JOBS];
  logic [79:0] expect_lines [MAX_ENTRIES];
  int          expected_count;
  int          received;
  int          errors = 0;
  int          released [2];
  int          ready_percent = 100;
  logic        checking = 1'b0;
  int          seed = 1;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // Write one or both buffers through the store port
  // Every input changes at the falling edge, so the rising edge sees stable values.
  task automatic write_buffers(input logic [1:0] mask);
    for (int word = 0; word < WORDS; word++) begin
      @(negedge clk);
      store_valid = mask;
      store_addr = {10'(word), 10'(word)};
      store_data = {buffer1_words[word], buffer0_words[word]};
    end
    @(negedge clk);
    store_valid = 2'b00;
  endtask

  // Offer the descriptors of a phase
  task automatic send_jobs();
    int index = 0;
    while (jobs[index] != END) begin
      repeat (int'(jobs[index][47:40])) @(negedge clk);
      @(negedge clk);
      job_valid = 1'b1;
      {job_tone_base, job_offset, job_iss, job_modulation, job_coding, job_ru, job_active, job_buffer,
       job_last} = jobs[index][34:0];
      while (!job_ready) @(negedge clk);
      index++;
      if (jobs[index] == END || jobs[index][47:40] != 8'd0) begin
        @(negedge clk);
        job_valid = 1'b0;
      end
    end
  endtask

  // Drive a random ready
  always @(negedge clk) begin
    point_ready = ($urandom_range(99) < ready_percent);
  end

  // Compare every entry with the model
  // An entry seen at the falling edge with ready high is taken at the next rising edge.
  always @(negedge clk) begin
    if (checking && point_valid && point_ready) begin
      logic [79:0] want;
      logic [75:0] got;
      want = expect_lines[received];
      got = {1'b0, point_lane_valid, point_i, point_q, point_tone, point_last};
      if (received >= expected_count) begin
        fail($sformatf("unexpected entry %0d", received));
      end else if (want[75] ? (got[74:0] != want[74:0]) : (got[0] != want[0])) begin
        $display("entry %0d: got lanes %b i %h q %h tone %h last %b", received, point_lane_valid,
                 point_i, point_q, point_tone, point_last);
        $display("entry %0d: want lanes %b i %h q %h tone %h last %b", received, want[74:73],
                 want[72:49], want[48:25], want[24:1], want[0]);
        errors++;
        if (errors > 5) begin
          fail("entries differ from the model");
        end
      end
      received++;
    end
    if (checking) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        released[buffer] += int'(status_released[buffer]);
      end
    end
  end

  // Check the clock pin of every bank macro
  logic [1:0][3:0] gate_mismatch;
  logic [1:0][3:0] gate_used;
  logic [1:0][3:0] gate_scanned;
  logic            gate_report = 1'b0;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_check_buffer
    for (genvar bank = 0; bank < 4; bank++) begin : g_check_bank
      macro_clock_check #(
        .NAME ($sformatf("g_buffer[%0d].g_bank[%0d]", buffer, bank))
      ) u_check (
        .clk       (clk),
        .scan_en   (scan_en),
        .macro_clk (dut.u_store.g_buffer[buffer].g_bank[bank].u_sram.u_macro.clk),
        .ce_in     (dut.u_store.g_buffer[buffer].g_bank[bank].u_sram.u_macro.ce_in),
        .report    (gate_report),
        .mismatch  (gate_mismatch[buffer][bank]),
        .used      (gate_used[buffer][bank]),
        .scanned   (gate_scanned[buffer][bank])
      );
    end
  end

  always @(negedge clk) begin
    if (gate_mismatch != '0) begin
      fail("clock gate check: a bank macro's clock differs from its enable");
    end
  end

  // Open every gate with scan_en while the partition is idle
  task automatic scan_window(input int cycles);
    $display("scan_en high for %0d cycles", cycles);
    @(negedge clk);
    scan_en = 1'b1;
    repeat (cycles) @(negedge clk);
    scan_en = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // Run one phase of descriptors and wait until the partition drains
  task automatic run_phase(input string name, input int percent);
    int want_released [2];
    int index;
    int cycles;
    $readmemh({folder, "/jobs_", name, ".hex"}, jobs);
    $readmemh({folder, "/expect_", name, ".hex"}, expect_lines);
    expected_count = 0;
    while (expect_lines[expected_count] != END) expected_count++;
    want_released = '{0, 0};
    index = 0;
    while (jobs[index] != END) begin
      if (jobs[index][0]) want_released[jobs[index][1]]++;
      index++;
    end
    received = 0;
    released = '{0, 0};
    ready_percent = percent;
    checking = 1'b1;
    $display("phase %s: %0d descriptors, %0d entries, ready %0d%%", name, index, expected_count, percent);
    cycles = 0;
    fork
      send_jobs();
      begin
        while (received < expected_count) begin
          @(negedge clk);
          cycles++;
          if (cycles > 400000) fail($sformatf("phase %s stalled at entry %0d", name, received));
        end
      end
    join
    repeat (4) @(negedge clk);
    if (!status_idle) fail($sformatf("phase %s: not idle after the last entry", name));
    if (released != want_released) begin
      fail($sformatf("phase %s: released %0d/%0d, expected %0d/%0d", name, released[0], released[1],
                     want_released[0], want_released[1]));
    end
    checking = 1'b0;
    $display("phase %s: %0d entries in %0d cycles", name, received, cycles);
  endtask

  // Reset the partition in the middle of a phase
  // The buffers keep their contents, so the phase can be run again in full afterwards.
  task automatic interrupt_phase(input string name, input int cycles);
    $readmemh({folder, "/jobs_", name, ".hex"}, jobs);
    ready_percent = 50;
    $display("phase %s: reset after %0d cycles", name, cycles);
    fork
      begin
        fork
          send_jobs();
        join_none
        repeat (cycles) @(negedge clk);
        disable fork;
      end
    join
    // Allow the reset synchronizer and the port registers four cycles to close the ports
    rst_n = 1'b0;
    job_valid = 1'b0;
    repeat (4) @(negedge clk);
    repeat (36) begin
      @(negedge clk);
      if (job_ready || point_valid) fail("a port is open during reset");
    end
    rst_n = 1'b1;
    while (!job_ready) begin
      @(negedge clk);
      if (point_valid || status_released != 2'b00) fail("port state after a reset in traffic");
    end
    if (!status_idle) fail("not idle after a reset in traffic");
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", folder)) folder = "build/partition/cases";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Hold the reset for its minimum length
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (point_valid || status_released != 2'b00 || !status_idle || !job_ready) begin
      fail("port state after reset");
    end

    $display("writing both buffers");
    $readmemh({folder, "/buffer_a0.hex"}, buffer0_words);
    $readmemh({folder, "/buffer_a1.hex"}, buffer1_words);
    write_buffers(2'b11);
    run_phase("a", 70);

    $display("rewriting buffer 0 while buffer 1 is read");
    $readmemh({folder, "/buffer_b0.hex"}, buffer0_words);
    fork
      write_buffers(2'b01);
      run_phase("b", 100);
    join

    run_phase("c", 60);

    interrupt_phase("c", 700);
    run_phase("c", 80);

    if (errors != 0) fail($sformatf("%0d entries differ from the model", errors));

    scan_window(16);
    gate_report = 1'b1;
    @(negedge clk);
    if (gate_used != '1 || gate_scanned != '1) begin
      fail("clock gate check: a bank macro was never enabled or saw no scan_en cycle");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

// Overrun monitor unit testbench

module overrun_monitor_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        coded_valid = 1'b0;
  logic        coded_ready = 1'b0;
  logic [1:0]  coded_radio = 2'd0;
  logic        coded_last = 1'b0;
  logic [2:0]  radio_enable = 3'd0;
  logic [15:0] limit = 16'd13600;
  logic        overrun;

  overrun_monitor dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .coded_valid  (coded_valid),
    .coded_ready  (coded_ready),
    .coded_radio  (coded_radio),
    .coded_last   (coded_last),
    .radio_enable (radio_enable),
    .limit        (limit),
    .overrun      (overrun)
  );

  always #0.5 clk = ~clk;

  // Reference measure, one edge at a time from the sampled inputs
  bit          at_first;
  bit [2:0]    open;
  bit [2:0]    done;
  bit [3:0]    started [3];
  int unsigned early_closes;
  int unsigned busy_count [3];
  int unsigned held_limit [3];
  int unsigned reference_total;
  int unsigned burst_total;
  int unsigned backlog;
  int unsigned backlog_peak;
  int unsigned expected_total;
  int unsigned seen_total;
  int unsigned new_overruns [$];
  int unsigned errors;
  int unsigned checked_edges;

  // The monitor reads the limit an edge after the ports, so an interval that opens in the cycle
  // of a limit write takes the new limit. The reference follows that order.
  bit          sampled_valid;
  bit          sampled_ready;
  bit [1:0]    sampled_radio;
  bit          sampled_last;
  bit [2:0]    sampled_enable;

  task automatic reference_edge();
    bit beat;
    bit busy;
    int unsigned fresh;
    fresh = 0;
    beat = sampled_valid && sampled_ready;
    busy = sampled_valid || !sampled_ready;
    for (int radio = 0; radio < 3; radio++) begin
      if (!sampled_enable[radio]) begin
        open[radio] = 1'b0;
      end else if (beat && at_first && sampled_radio == 2'(radio)) begin
        open[radio] = 1'b1;
        done[radio] = 1'b0;
        started[radio] = 4'd0;
        busy_count[radio] = 1;
        held_limit[radio] = 32'(limit);
        if (held_limit[radio] == 0) begin
          done[radio] = 1'b1;
          fresh++;
        end
      end else if (beat && at_first && open[radio] && started[radio][sampled_radio]) begin
        open[radio] = 1'b0;
        early_closes++;
      end else if (open[radio] && !done[radio] && busy) begin
        busy_count[radio]++;
        if (busy_count[radio] == held_limit[radio] + 1) begin
          done[radio] = 1'b1;
          fresh++;
        end
      end
    end
    if (beat && at_first) begin
      for (int radio = 0; radio < 3; radio++) begin
        if (sampled_radio != 2'(radio)) begin
          started[radio][sampled_radio] = 1'b1;
        end
      end
    end
    if (beat) begin
      at_first = sampled_last;
    end
    if (fresh > 1) begin
      burst_total++;
    end
    reference_total += fresh;
    new_overruns.push_back(fresh);
    sampled_valid = coded_valid;
    sampled_ready = coded_ready;
    sampled_radio = coded_radio;
    sampled_last = coded_last;
    sampled_enable = radio_enable;
  endtask

  task automatic reference_reset();
    at_first = 1'b1;
    open = 3'd0;
    done = 3'd0;
    started = '{default: 4'd0};
    backlog = 0;
    sampled_valid = 1'b0;
    sampled_ready = 1'b0;
    sampled_enable = 3'd0;
    new_overruns.delete();
    new_overruns.push_back(0);
  endtask

  // Check the pulses one edge after the overrun flops, with the one-per-cycle drain
  always @(posedge clk) begin
    if (!rst_n) begin
      reference_reset();
    end else begin
      int unsigned arrived;
      arrived = new_overruns.pop_front();
      if (backlog + arrived != 0) begin
        expected_total++;
        backlog = backlog + arrived - 1;
      end
      if (overrun) begin
        seen_total++;
      end
      if (seen_total != expected_total) begin
        if (errors < 10) begin
          $display("mismatch at %0t: seen %0d expected %0d", $time, seen_total, expected_total);
        end
        errors++;
      end
      if (backlog > backlog_peak) begin
        backlog_peak = backlog;
      end
      if (backlog > 3) begin
        $display("backlog %0d at %0t", backlog, $time);
        errors++;
      end
      checked_edges++;
      reference_edge();
    end
  end

  // Drive the inputs after each edge
  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic drive_random(int cycles, int valid_percent, int ready_percent, int last_percent,
                              int enable_percent, int limit_low, int limit_high, int limit_percent);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #0.1;
      if (!(coded_valid && !coded_ready)) begin
        coded_valid = ($urandom_range(99) < valid_percent);
        coded_radio = 2'($urandom_range(3));
        coded_last = ($urandom_range(99) < last_percent);
      end
      coded_ready = ($urandom_range(99) < ready_percent);
      if ($urandom_range(999) < enable_percent) begin
        radio_enable = 3'($urandom);
      end
      if ($urandom_range(999) < limit_percent) begin
        limit = 16'($urandom_range(limit_high, limit_low));
      end
    end
  endtask

  task automatic reset_core(int cycles);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    coded_valid = 1'b0;
    coded_ready = 1'b0;
    radio_enable = 3'd0;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic report(string name);
    $display("%s: %0d overruns expected, %0d seen, %0d edges, %0d bursts, %0d early closes, backlog peak %0d, %0d errors",
             name, reference_total, seen_total, checked_edges, burst_total, early_closes, backlog_peak, errors);
  endtask

  // Run a source that streams one radio at full rate for as long as the largest limit allows
  task automatic drive_long(int unsigned cycles);
    coded_ready = 1'b1;
    coded_valid = 1'b1;
    coded_radio = 2'd1;
    coded_last = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    coded_valid = 1'b0;
  endtask

  // Send one symbol at full rate
  task automatic send_symbol(bit [1:0] code, int beats);
    for (int beat = 0; beat < beats; beat++) begin
      coded_valid = 1'b1;
      coded_ready = 1'b1;
      coded_radio = code;
      coded_last = (beat == beats - 1);
      @(posedge clk);
      #0.1;
    end
    coded_valid = 1'b0;
    coded_last = 1'b0;
  endtask

  task automatic send_symbols(int codes [$], int beats);
    foreach (codes[index]) begin
      send_symbol(2'(codes[index]), beats);
    end
  endtask

  // Start a directed case from a fresh core
  int unsigned directed_start;
  int unsigned directed_seen_start;

  task automatic start_directed(bit [2:0] enables, bit [15:0] limit_value);
    reset_core(2);
    coded_ready = 1'b1;
    radio_enable = enables;
    limit = limit_value;
    directed_start = reference_total;
    directed_seen_start = seen_total;
    settle(2);
  endtask

  task automatic check_directed(string name, int unsigned expected);
    settle(10);
    $display("%s: %0d overruns in the model, %0d seen, %0d expected", name,
             reference_total - directed_start, seen_total - directed_seen_start, expected);
    if (reference_total - directed_start != expected || seen_total - directed_seen_start != expected) begin
      $display("%s: wrong overrun count", name);
      errors++;
    end
  endtask

  initial begin
    int unsigned count_at_start;
    reset_core(4);

    $display("random traffic, small limits");
    drive_random(200000, 70, 80, 30, 3, 0, 24, 5);
    settle(10);
    report("small limits");

    $display("random traffic, limit zero");
    limit = 16'd0;
    radio_enable = 3'b111;
    drive_random(20000, 80, 90, 50, 0, 0, 0, 0);
    settle(10);
    report("limit zero");

    $display("overruns of several radios in one cycle");
    radio_enable = 3'b111;
    drive_random(50000, 100, 100, 100, 0, 0, 6, 1000);
    settle(10);
    report("bursts");

    $display("random traffic across the byte boundary");
    drive_random(300000, 60, 70, 1, 1, 200, 600, 5);
    settle(10);
    report("byte boundary");

    $display("core reset in mid-interval");
    for (int round = 0; round < 20; round++) begin
      drive_random(2000, 70, 80, 20, 3, 0, 40, 10);
      reset_core($urandom_range(1, 5));
    end
    settle(10);
    report("resets");

    $display("largest limit");
    reset_core(2);
    radio_enable = 3'b010;
    limit = 16'hFFFF;
    count_at_start = reference_total;
    drive_long(65535);
    settle(10);
    if (reference_total != count_at_start || seen_total != expected_total) begin
      $display("largest limit: an overrun after 65,535 busy cycles");
      errors++;
    end
    coded_valid = 1'b1;
    settle(1);
    coded_valid = 1'b0;
    settle(10);
    if (reference_total != count_at_start + 1) begin
      $display("largest limit: no overrun on busy cycle 65,536");
      errors++;
    end
    report("largest limit");

    // Period of three symbols of 10 beats, so every interval holds 30 busy cycles
    $display("arrival order A,B,C then A,C,B at full rate");
    start_directed(3'b111, 35);
    send_symbols('{0, 1, 2, 0, 1, 2, 0, 2, 1, 0, 2, 1, 0, 1, 2, 0, 1, 2}, 10);
    check_directed("order change, limit 35", 0);
    start_directed(3'b111, 29);
    send_symbols('{0, 1, 2, 0, 1, 2, 0, 1, 2, 0, 1, 2}, 10);
    check_directed("fixed order, limit 29", 10);

    // Radio A sends one symbol and stays enabled, so its interval ends at the second other symbol
    $display("enabled radio silent while other symbols stream");
    start_directed(3'b011, 20);
    send_symbol(0, 10);
    send_symbols('{3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3}, 10);
    check_directed("reserved code 3, limit 20", 0);
    start_directed(3'b011, 19);
    send_symbol(0, 10);
    send_symbols('{3, 3, 3, 3, 3, 3, 3, 3, 3, 3}, 10);
    check_directed("reserved code 3, limit 19", 1);
    start_directed(3'b011, 20);
    send_symbol(0, 10);
    send_symbols('{2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2}, 10);
    check_directed("dropped radio C, limit 20", 0);
    start_directed(3'b011, 19);
    send_symbol(0, 10);
    send_symbols('{2, 2, 2, 2, 2, 2, 2, 2, 2, 2}, 10);
    check_directed("dropped radio C, limit 19", 1);
    start_directed(3'b011, 30);
    send_symbol(0, 10);
    send_symbols('{3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2}, 10);
    check_directed("codes 3 and 2 in turn, limit 30", 0);
    start_directed(3'b011, 29);
    send_symbol(0, 10);
    send_symbols('{3, 2, 3, 2, 3, 2, 3, 2}, 10);
    check_directed("codes 3 and 2 in turn, limit 29", 1);
    report("directed");

    if (errors == 0 && seen_total == reference_total && burst_total > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule

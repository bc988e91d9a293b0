// Top-level smoke testbench

`timescale 1ps / 1ps

module top_smoke_tb;

  localparam int CLOCK_PERIOD = 1000;
  localparam int FABRIC_PERIOD = 2500;
  localparam int MAX_LINES = 65536;
  localparam int WATCHDOG_CYCLES = 200000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;

  logic [63:0] coded_data = '0;
  logic [1:0]  coded_radio = '0;
  logic        coded_last = 1'b0;
  logic        coded_valid = 1'b0;
  logic        coded_ready;

  logic        precoder_valid;
  logic        precoder_ready = 1'b0;
  logic [7:0]  precoder_lane_valid;
  logic [95:0] precoder_i;
  logic [95:0] precoder_q;
  logic [95:0] precoder_tone;
  logic [23:0] precoder_stream;
  logic [1:0]  precoder_radio;
  logic        precoder_last;

  logic        ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [35:0] scan_out;

  logic [63:0]  ahb_lines [MAX_LINES];
  logic [79:0]  beat_lines [MAX_LINES];
  logic [335:0] expect_lines [MAX_LINES];
  string folder;
  string store_folder;
  int store_log;
  int beats_out = 0;
  int beats_expected = 0;
  int errors = 0;
  longint cycle = 0;
  int random_ready = 0;
  logic hold_ready = 1'b0;
  logic busy_seen = 1'b0;
  int length_errors = 0;
  int dropped_symbols = 0;
  int ready_low_cycles = 0;

  always #(CLOCK_PERIOD / 2) clk = ~clk;
  always #(FABRIC_PERIOD / 2) hclk = ~hclk;

  tone_mapper dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .scan_en             (scan_en),
    .test_mode           (1'b0),
    .scan_in             (36'd0),
    .scan_out            (scan_out),
    .coded_data          (coded_data),
    .coded_radio         (coded_radio),
    .coded_last          (coded_last),
    .coded_valid         (coded_valid),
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
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hburst          (3'd0),
    .ahb_hprot           (4'd3),
    .ahb_hready          (ahb_hreadyout),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_irq             (ahb_irq)
  );

  // Gather the clock and enable pins of every macro
  // Slots 0 to 2 are the RU tables, 3 the user table, and 4 + 8 * partition + 4 * buffer + bank the banks.
  localparam int MACROS = 36;
  logic [MACROS - 1:0] macro_clk;
  logic [MACROS - 1:0] macro_enable;

  for (genvar radio = 0; radio < 3; radio++) begin : g_ru_pins
    assign macro_clk[radio] = dut.u_table_store.g_ru_table[radio].u_ru_table.u_macro.clk;
    assign macro_enable[radio] = dut.u_table_store.g_ru_table[radio].u_ru_table.u_macro.ce_in;
  end
  assign macro_clk[3] = dut.u_table_store.u_user_table.u_macro.clk;
  assign macro_enable[3] = dut.u_table_store.u_user_table.u_macro.ce_in;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_bank_pins
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      localparam int SLOT = 4 + 4 * buffer + bank;
      assign macro_clk[SLOT] = dut.u_partition0.u_store.g_buffer[buffer].g_bank[bank].u_sram.u_macro.clk;
      assign macro_enable[SLOT] = dut.u_partition0.u_store.g_buffer[buffer].g_bank[bank].u_sram.u_macro.ce_in;
      assign macro_clk[SLOT + 8] = dut.u_partition1.u_store.g_buffer[buffer].g_bank[bank].u_sram.u_macro.clk;
      assign macro_enable[SLOT + 8] = dut.u_partition1.u_store.g_buffer[buffer].g_bank[bank].u_sram.u_macro.ce_in;
      assign macro_clk[SLOT + 16] = dut.u_partition2.u_store.g_buffer[buffer].g_bank[bank].u_sram.u_macro.clk;
      assign macro_enable[SLOT + 16] = dut.u_partition2.u_store.g_buffer[buffer].g_bank[bank].u_sram.u_macro.ce_in;
      assign macro_clk[SLOT + 24] = dut.u_partition3.u_store.g_buffer[buffer].g_bank[bank].u_sram.u_macro.clk;
      assign macro_enable[SLOT + 24] = dut.u_partition3.u_store.g_buffer[buffer].g_bank[bank].u_sram.u_macro.ce_in;
    end
  end

  function automatic string macro_name(input int slot);
    if (slot < 3) return $sformatf("u_table_store.g_ru_table[%0d]", slot);
    if (slot == 3) return "u_table_store.u_user_table";
    return $sformatf("u_partition%0d.u_store.g_buffer[%0d].g_bank[%0d]", (slot - 4) / 8, ((slot - 4) / 4) % 2,
                     (slot - 4) % 4);
  endfunction

  // Check each macro's clock pulses against its enable
  logic [MACROS - 1:0] gate_mismatch;
  logic [MACROS - 1:0] gate_used;
  logic [MACROS - 1:0] gate_scanned;
  logic                gate_report = 1'b0;

  for (genvar slot = 0; slot < MACROS; slot++) begin : g_gate_check
    macro_clock_check #(
      .NAME (macro_name(slot))
    ) u_check (
      .clk       (clk),
      .scan_en   (scan_en),
      .macro_clk (macro_clk[slot]),
      .ce_in     (macro_enable[slot]),
      .report    (gate_report),
      .mismatch  (gate_mismatch[slot]),
      .used      (gate_used[slot]),
      .scanned   (gate_scanned[slot])
    );
  end

  always @(negedge clk) begin
    if (gate_mismatch != '0) begin
      $display("SMOKE FAIL clock gate check: a macro's clock differs from its enable");
      $fatal(1);
    end
  end

  // Run one AHB transfer
  task automatic ahb_transfer(input logic write, input logic [12:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do @(posedge hclk); while (!ahb_hreadyout);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    ready_low_cycles = 0;
    do begin
      @(posedge hclk);
      if (!ahb_hreadyout) begin
        ready_low_cycles++;
      end
    end while (!ahb_hreadyout);
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  // Count cycles and stop a hung run
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("SMOKE FAIL watchdog after %0d cycles, %0d of %0d precoder beats", cycle, beats_out, beats_expected);
      $fatal(1);
    end
  end

  // Report the input rate of each symbol
  longint symbol_start = 0;
  int symbol_beats = 0;
  int symbol_number = 0;

  always @(posedge clk) begin
    if (rst_n && coded_valid && coded_ready) begin
      if (symbol_beats == 0) begin
        symbol_start = cycle;
      end
      symbol_beats++;
      if (coded_last) begin
        $display("symbol %0d radio %0d: %0d beats taken in %0d cycles", symbol_number, coded_radio,
                 symbol_beats, cycle - symbol_start + 1);
        symbol_number++;
        symbol_beats = 0;
      end
    end
  end

  // Log the store writes
  always @(posedge clk) begin
    if (rst_n) begin
      for (int partition = 0; partition < 4; partition++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (dut.store_valid[partition][slot]) begin
            $fwrite(store_log, "%0d %0d %0d %0d %016x\n", cycle, partition, slot,
                    dut.store_addr[partition][10 * slot +: 10], dut.store_data[partition][64 * slot +: 64]);
          end
        end
      end
    end
  end

  // Check the precoder beats
  always @(posedge clk) begin
    if (rst_n && precoder_valid && precoder_ready) begin
      logic [335:0] want;
      logic [335:0] seen;
      want = expect_lines[beats_out];
      seen = '0;
      seen[7:0] = precoder_lane_valid;
      seen[9:8] = precoder_radio;
      seen[10] = precoder_last;
      for (int lane = 0; lane < 8; lane++) begin
        seen[16 + 40 * lane +: 12] = precoder_i[12 * lane +: 12];
        seen[28 + 40 * lane +: 12] = precoder_q[12 * lane +: 12];
        seen[40 + 40 * lane +: 12] = precoder_tone[12 * lane +: 12];
        seen[52 + 40 * lane +: 3] = precoder_stream[3 * lane +: 3];
      end
      if (beats_out >= beats_expected) begin
        $display("SMOKE FAIL extra precoder beat %0d", beats_out);
        errors++;
      end else if (seen !== want) begin
        if (errors < 10) begin
          $display("mismatch at precoder beat %0d (cycle %0d)", beats_out, cycle);
          $display("  want %084x", want);
          $display("  seen %084x", seen);
        end
        errors++;
      end
      beats_out++;
      if (beats_out % 100 == 0) begin
        $display("precoder beats %0d of %0d at cycle %0d", beats_out, beats_expected, cycle);
      end
    end
  end

  // Measure the period between sets of passes that begin with radio A
  // A set ends with the last beat of the last pass before the next radio A pass. The first
  // period of each order is left out, since it starts from an empty block or another order.
  longint set_end [$];
  string set_order [$];
  string order_now = "";
  longint pass_end = 0;
  int pass_radio = -1;

  function automatic string radio_name(input int radio);
    return (radio == 0) ? "A" : (radio == 1) ? "B" : "C";
  endfunction

  always @(posedge clk) begin
    if (rst_n && precoder_valid && precoder_ready && precoder_last) begin
      if (precoder_radio == 2'd0 && pass_radio != 0) begin
        if (order_now != "") begin
          set_end.push_back(pass_end);
          set_order.push_back(order_now);
        end
        order_now = "A";
      end else if (precoder_radio != 2'd0 && precoder_radio != 2'(pass_radio)) begin
        order_now = {order_now, ",", radio_name(int'(precoder_radio))};
      end
      pass_radio = int'(precoder_radio);
      pass_end = cycle;
    end
  end

  task automatic report_periods();
    longint worst [string];
    for (int set = 1; set < set_end.size(); set++) begin
      longint period;
      period = set_end[set] - set_end[set - 1];
      $display("period %0d, order %s after %s: %0d cycles", set, set_order[set], set_order[set - 1], period);
      if (set_order[set] == set_order[set - 1] && set >= 2 && set_order[set - 2] == set_order[set - 1]) begin
        if (!worst.exists(set_order[set]) || period > worst[set_order[set]]) begin
          worst[set_order[set]] = period;
        end
      end
    end
    foreach (worst[order]) begin
      $display("PERIOD order %s: %0d cycles", order, worst[order]);
    end
  endtask

  // Toggle the precoder's ready when asked to
  always @(negedge clk) begin
    precoder_ready <= hold_ready ? 1'b0 : (random_ready == 0) ? 1'b1 : ($urandom_range(0, 3) != 0);
  end

  // Read STATUS while the first beat is held
  // With precoder_ready low the partitions stop at their credit limit with points queued, so
  // STATUS[3] must show them busy. Each partition is then read alone, with the idle flags of
  // the other three forced high, so that every partition's own flag is seen.
  task automatic check_busy(input int partition);
    logic [31:0] status;
    logic status_error;
    ahb_transfer(1'b0, 13'h008, 32'd0, status, status_error);
    if (partition < 0) begin
      $display("STATUS %08x with the first beat held", status);
    end else begin
      $display("STATUS %08x with the first beat held, partition %0d alone", status, partition);
    end
    if (status_error || status[3] !== 1'b1 || status[31:4] !== '0) begin
      $display("SMOKE FAIL STATUS %08x error %0d while points wait, want bit 3 set (partition %0d)", status,
               status_error, partition);
      $fatal(1);
    end
  endtask

  initial begin
    @(posedge precoder_valid);
    hold_ready = 1'b1;
    repeat (100) @(posedge clk);
    check_busy(-1);

    // Show each partition's flag alone
    force dut.status_idle[1] = 1'b1;
    force dut.status_idle[2] = 1'b1;
    force dut.status_idle[3] = 1'b1;
    check_busy(0);
    release dut.status_idle[1];
    force dut.status_idle[0] = 1'b1;
    check_busy(1);
    release dut.status_idle[2];
    force dut.status_idle[1] = 1'b1;
    check_busy(2);
    release dut.status_idle[3];
    force dut.status_idle[2] = 1'b1;
    check_busy(3);
    release dut.status_idle[0];
    release dut.status_idle[1];
    release dut.status_idle[2];

    busy_seen = 1'b1;
    hold_ready = 1'b0;
  end

  // Registers written across the reset release
  localparam int RELEASE_REGISTERS = 3;
  localparam int RELEASE_STEP = 250;
  localparam int RELEASE_DELAYS = 41;
  localparam logic [12:0] RELEASE_ADDRESS [RELEASE_REGISTERS] = '{13'h040, 13'h010, 13'h004};
  localparam logic [31:0] RELEASE_VALUE [RELEASE_REGISTERS] = '{32'h0000_123F, 32'h0000_0003, 32'h0000_0001};
  localparam logic [31:0] RELEASE_RESET [RELEASE_REGISTERS] = '{32'h0000_3520, 32'h0000_0000, 32'h0000_0000};

  function automatic string release_name(input int index);
    return (index == 0) ? "OVERRUN_LIMIT" : (index == 1) ? "IRQ_ENABLE" : "CONTROL";
  endfunction

  // Write a register in the first address phase after both resets
  task automatic release_trial(input int index, input int delay, output logic error, output logic bad);
    logic [31:0] read_data;
    logic [31:0] status;
    logic [31:0] want;
    logic read_error;
    int low_cycles;
    string response;
    string line;

    // Hold both resets for the minimum length
    @(negedge hclk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (17) @(posedge hclk);

    // Release hresetn after this edge and rst_n the delay after the next one
    // hresetn rises 100 ps after the edge, as a bus flop drives it, so its synchronizer first
    // samples it high at the next edge, which also samples the write's address phase.
    fork
      #100 hresetn = 1'b1;
      #(FABRIC_PERIOD + delay) rst_n = 1'b1;
    join_none

    // Write in the first address phase
    ahb_transfer(1'b1, RELEASE_ADDRESS[index], RELEASE_VALUE[index], read_data, error);
    low_cycles = ready_low_cycles;

    // Let both sides settle and read the register back
    repeat (10) @(posedge hclk);
    ahb_transfer(1'b0, RELEASE_ADDRESS[index], 32'd0, read_data, read_error);
    want = error ? RELEASE_RESET[index] : RELEASE_VALUE[index];
    bad = read_error || read_data !== want;
    response = error ? "ERROR" : "OKAY";
    line = $sformatf("reset release %s %0.2f ns: %s, hreadyout low %0d cycles, read %08x", release_name(index),
                     real'(delay) / 1000.0, response, low_cycles, read_data);
    if (read_error) begin
      line = {line, " with ERROR"};
    end

    // Check that radio A runs only after an OKAY
    if (RELEASE_ADDRESS[index] == 13'h004) begin
      ahb_transfer(1'b0, 13'h008, 32'd0, status, read_error);
      bad = bad || read_error || status[2:0] !== want[2:0];
      line = {line, $sformatf(", STATUS %08x", status)};
    end
    if (bad) begin
      line = {line, " FAIL"};
    end
    $display("%s", line);
  endtask

  // Sweep the core reset release over the first write
  // The sweep is one flat loop, because the simulator loses the counts of nested loops around
  // a task that waits.
  task automatic reset_release_sweep();
    int okay = 0;
    int failures = 0;
    string delays [RELEASE_REGISTERS];
    string failed = "";
    logic error;
    logic bad;

    for (int trial = 0; trial < RELEASE_REGISTERS * RELEASE_DELAYS; trial++) begin
      int index;
      int delay;
      index = trial / RELEASE_DELAYS;
      delay = RELEASE_STEP * (trial % RELEASE_DELAYS);
      release_trial(index, delay, error, bad);
      if (!error) begin
        okay++;
      end
      if (bad) begin
        failures++;
        delays[index] = {delays[index], $sformatf(" %0.2f", real'(delay) / 1000.0)};
      end
    end

    // Report the trials
    if (failures != 0) begin
      for (int index = 0; index < RELEASE_REGISTERS; index++) begin
        if (delays[index] != "") begin
          failed = {failed, ", ", release_name(index), " at", delays[index], " ns"};
        end
      end
      $display("RESET RELEASE FAIL %0d of %0d trials%s", failures, RELEASE_REGISTERS * RELEASE_DELAYS, failed);
      $fatal(1);
    end
    $display("RESET RELEASE PASS %0d trials (%0d OKAY, %0d ERROR)", RELEASE_REGISTERS * RELEASE_DELAYS, okay,
             RELEASE_REGISTERS * RELEASE_DELAYS - okay);
  endtask

  initial begin : smoke_sequence
    logic [31:0] read_data;
    logic error;
    int line;
    longint first_beat_cycle;
    longint traffic_end;
    logic [2:0] enabled;
    int running_radio;

    // Run only the reset release sweep when asked
    // The simulator runs on to the next wait after $finish, so the block is left as well.
    if ($test$plusargs("reset_release")) begin
      reset_release_sweep();
      $finish;
      disable smoke_sequence;
    end

    if (!$value$plusargs("case=%s", folder)) begin
      $display("SMOKE FAIL no +case=FOLDER");
      $fatal(1);
    end
    if (!$value$plusargs("log=%s", store_folder)) begin
      store_folder = folder;
    end
    void'($value$plusargs("random_ready=%d", random_ready));
    void'($value$plusargs("length_errors=%d", length_errors));
    void'($value$plusargs("dropped_symbols=%d", dropped_symbols));
    for (int index = 0; index < MAX_LINES; index++) begin
      ahb_lines[index] = '1;
      beat_lines[index] = '1;
      expect_lines[index] = '1;
    end
    $readmemh({folder, "/ahb.hex"}, ahb_lines);
    $readmemh({folder, "/beats.hex"}, beat_lines);
    $readmemh({folder, "/expect.hex"}, expect_lines);
    while (expect_lines[beats_expected] !== '1) begin
      beats_expected++;
    end
    store_log = $fopen({store_folder, "/store.log"}, "w");

    // Leave reset
    repeat (50) @(posedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);

    // Check the identity register
    ahb_transfer(1'b0, 13'h000, 32'd0, read_data, error);
    if (read_data !== 32'h544D_0103 || error) begin
      $display("SMOKE FAIL ID read %08x error %0d", read_data, error);
      $fatal(1);
    end
    $display("ID %08x", read_data);

    // Check that STATUS shows an idle block after reset
    ahb_transfer(1'b0, 13'h008, 32'd0, read_data, error);
    if (read_data !== 32'd0 || error) begin
      $display("SMOKE FAIL STATUS after reset %08x error %0d", read_data, error);
      $fatal(1);
    end

    // Write the tables and registers
    line = 0;
    while (ahb_lines[line] !== '1) begin
      ahb_transfer(1'b1, ahb_lines[line][44:32], ahb_lines[line][31:0], read_data, error);
      if (error) begin
        $display("SMOKE FAIL AHB write %0d to %03x answered ERROR", line, ahb_lines[line][44:32]);
        $fatal(1);
      end
      line++;
    end
    $display("AHB writes done: %0d", line);

    // Read one table word back
    ahb_transfer(1'b0, ahb_lines[3][44:32], 32'd0, read_data, error);
    if (error || read_data !== ahb_lines[3][31:0]) begin
      $display("SMOKE FAIL read back %03x: %08x, want %08x", ahb_lines[3][44:32], read_data, ahb_lines[3][31:0]);
      $fatal(1);
    end

    // Refuse a table write of a running radio
    ahb_transfer(1'b0, 13'h004, 32'd0, read_data, error);
    enabled = read_data[2:0];
    for (int radio = 2; radio >= 0; radio--) begin
      if (enabled[radio]) begin
        running_radio = radio;
      end
    end
    if (enabled != 3'd0) begin
      ahb_transfer(1'b1, 13'(13'h0400 * (running_radio + 1)), 32'd0, read_data, error);
      if (!error) begin
        $display("SMOKE FAIL RU table write accepted while radio %0d runs", running_radio);
        $fatal(1);
      end
      $display("table write refused while radio %0d runs: ok", running_radio);
    end

    // Refuse an unmapped address
    ahb_transfer(1'b0, 13'h02C, 32'd0, read_data, error);
    if (!error) begin
      $display("SMOKE FAIL read of unmapped address 02C answered OKAY");
      $fatal(1);
    end
    $display("unmapped address refused: ok");

    // Send the coded beats
    line = 0;
    first_beat_cycle = cycle;
    while (beat_lines[line] !== '1) begin
      @(negedge clk);
      coded_valid = 1'b0;
      repeat (int'(beat_lines[line][79:72])) @(negedge clk);
      coded_data = beat_lines[line][63:0];
      coded_radio = beat_lines[line][65:64];
      coded_last = beat_lines[line][66];
      coded_valid = 1'b1;
      do @(posedge clk); while (!coded_ready);
      line++;
    end
    @(negedge clk);
    coded_valid = 1'b0;
    $display("coded beats sent: %0d in %0d cycles", line, cycle - first_beat_cycle);

    // Wait for the precoder beats
    while (beats_out < beats_expected) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    $fclose(store_log);
    report_periods();

    // Check the error counters
    ahb_transfer(1'b0, 13'h014, 32'd0, read_data, error);
    if (read_data != 32'(length_errors)) begin
      $display("LENGTH_ERRORS %0d, want %0d", read_data, length_errors);
      errors++;
    end
    ahb_transfer(1'b0, 13'h018, 32'd0, read_data, error);
    if (read_data != 32'(dropped_symbols)) begin
      $display("DROPPED_SYMBOLS %0d, want %0d", read_data, dropped_symbols);
      errors++;
    end
    if (beats_expected > 0 && !busy_seen) begin
      $display("SMOKE FAIL STATUS was not read while the partitions were busy");
      errors++;
    end

    // Stop every radio and wait for STATUS to read 0
    // Every beat has left, so the partitions are idle and only the stop has to take effect.
    ahb_transfer(1'b1, 13'h004, 32'd0, read_data, error);
    for (int poll = 0; poll < 20; poll++) begin
      ahb_transfer(1'b0, 13'h008, 32'd0, read_data, error);
      if (read_data == 32'd0 && !error) begin
        break;
      end
    end
    $display("STATUS %08x after the stop", read_data);
    if (read_data !== 32'd0 || error) begin
      $display("SMOKE FAIL STATUS %08x error %0d after the radios stopped and the points left", read_data, error);
      errors++;
    end

    // Open every gate with scan_en after the traffic
    // A case that leaves some macros unused sets +allow_unused_macros, and each macro is then still
    // checked in its idle cycles and with scan_en.
    traffic_end = cycle;
    $display("scan_en high for 16 cycles");
    @(negedge clk);
    scan_en = 1'b1;
    repeat (16) @(negedge clk);
    scan_en = 1'b0;
    repeat (4) @(negedge clk);
    gate_report = 1'b1;
    @(negedge clk);
    if (gate_scanned != '1 || (gate_used != '1 && !$test$plusargs("allow_unused_macros"))) begin
      $display("SMOKE FAIL clock gate check: %0d macros saw no scan_en cycle, %0d were never enabled",
               $countones(~gate_scanned), $countones(~gate_used));
      errors++;
    end

    if (errors != 0) begin
      $display("SMOKE FAIL %0d errors", errors);
      $fatal(1);
    end
    $display("SMOKE PASS %0d precoder beats in %0d cycles", beats_out, traffic_end - first_beat_cycle);
    $finish;
  end

endmodule

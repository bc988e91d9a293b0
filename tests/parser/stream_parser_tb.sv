// Stream parser unit bench
`timescale 1ns/1ps

module stream_parser_tb;

  // Run settings
  string folder = "build/parser/cases";
  int    seed = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // Parser ports
  logic [63:0]      coded_data = '0;
  logic [1:0]       coded_radio = '0;
  logic             coded_last = 1'b0;
  logic             coded_valid = 1'b0;
  wire              coded_ready;
  logic [2:0]       radio_enable = '0;
  logic [2:0][8:0]  radio_entries = '0;
  wire              allocate_request;
  wire              allocate_whole;
  wire  [1:0]       allocate_radio;
  logic             allocate_grant;
  logic [1:0]       allocate_half = '0;
  wire              symbol_done;
  wire  [1:0]       symbol_radio;
  wire  [3:0]       symbol_halves;
  wire  [2:0]       radio_busy;
  wire              length_error;
  wire              dropped_symbol;
  wire              table_request;
  wire  [1:0]       table_select;
  wire  [7:0]       table_index;
  logic             table_grant;
  logic             table_read_valid = 1'b0;
  logic [31:0]      table_read_data = '0;
  wire  [3:0][1:0]   store_valid;
  wire  [3:0][19:0]  store_addr;
  wire  [3:0][127:0] store_data;

  stream_parser dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .coded_data       (coded_data),
    .coded_radio      (coded_radio),
    .coded_last       (coded_last),
    .coded_valid      (coded_valid),
    .coded_ready      (coded_ready),
    .radio_enable     (radio_enable),
    .radio_entries    (radio_entries),
    .allocate_request (allocate_request),
    .allocate_whole   (allocate_whole),
    .allocate_radio   (allocate_radio),
    .allocate_grant   (allocate_grant),
    .allocate_half    (allocate_half),
    .symbol_done      (symbol_done),
    .symbol_radio     (symbol_radio),
    .symbol_halves    (symbol_halves),
    .radio_busy       (radio_busy),
    .length_error     (length_error),
    .dropped_symbol   (dropped_symbol),
    .table_request    (table_request),
    .table_select     (table_select),
    .table_index      (table_index),
    .table_grant      (table_grant),
    .table_read_valid (table_read_valid),
    .table_read_data  (table_read_data),
    .store_valid      (store_valid),
    .store_addr       (store_addr),
    .store_data       (store_data)
  );

  longint cycle = 0;
  longint last_progress = 0;
  int     errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string reason);
    errors++;
    $display("[%0d] ERROR %s", cycle, reason);
    if (errors >= 10) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  // Expected symbols and words
  int          symbol_radio_expected [$];
  int          symbol_first [$];
  int          symbol_words [$];
  int          word_stream [$];
  int          word_address [$];
  logic [63:0] word_data [$];
  int          expected_length_errors = -1;
  int          expected_dropped = -1;

  task automatic read_expected();
    int handle;
    string kind;
    int radio;
    int count;
    int stream;
    int address;
    logic [63:0] data;
    handle = $fopen({folder, "/expected.txt"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL no %s/expected.txt", folder);
      $finish;
    end
    while (!$feof(handle)) begin
      if ($fscanf(handle, "%s", kind) != 1) break;
      if (kind == "S") begin
        void'($fscanf(handle, "%d %d", radio, count));
        symbol_radio_expected.push_back(radio);
        symbol_first.push_back(word_stream.size());
        symbol_words.push_back(count);
      end else if (kind == "X") begin
        void'($fscanf(handle, "%d %d %h", stream, address, data));
        word_stream.push_back(stream);
        word_address.push_back(address);
        word_data.push_back(data);
      end else if (kind == "C") begin
        void'($fscanf(handle, "%d %d", expected_length_errors, expected_dropped));
      end else if (kind == "END") begin
        break;
      end
    end
    $fclose(handle);
    $display("parser bench: %0d symbols and %0d words expected", symbol_words.size(), word_data.size());
  endtask

  // Tables, with a read three cycles after the grant as in the top
  logic [2:0][255:0][31:0] ru_table = '0;
  logic [63:0][31:0]       user_table = '0;
  int  table_stall = 0;
  bit  table_allow = 1'b1;
  logic [2:0]       read_pending = '0;
  logic [2:0][31:0] read_value = '0;

  always @(negedge clk) table_allow <= ($urandom_range(99) >= table_stall);
  assign table_grant = table_request && table_allow;

  always @(posedge clk) begin
    read_pending <= {read_pending[1:0], table_request && table_grant};
    read_value <= {read_value[1:0], (table_select == 2'd3) ? user_table[table_index[5:0]] : ru_table[table_select][table_index]};
    table_read_valid <= read_pending[2];
    table_read_data <= read_pending[2] ? read_value[2] : $urandom();
  end

  // Buffer space, granted after random stalls in a random half
  int  grant_stall = 0;
  bit  grant_allow = 1'b1;
  int  grant_whole [$];
  int  grant_half [$];

  int  forced_half [$];

  always @(negedge clk) begin
    grant_allow <= ($urandom_range(99) >= grant_stall);
    allocate_half <= (forced_half.size() > 0) ? 2'(forced_half[0]) : 2'($urandom_range(3));
  end
  assign allocate_grant = allocate_request && grant_allow;

  always @(posedge clk) begin
    if (rst_n && allocate_request && allocate_grant) begin
      grant_whole.push_back(allocate_whole);
      grant_half.push_back(allocate_whole ? 0 : allocate_half);
      if (!allocate_whole && forced_half.size() > 0)
        void'(forced_half.pop_front());
      if (allocate_whole != (allocate_radio == 2'd0))
        fail("allocation of the whole store for a radio other than A");
    end
  end

  // Source of coded beats
  logic [68:0] source_queue [$];
  int          source_gap = 0;
  longint      beats_taken = 0;
  bit          previous_rst_n = 1'b1;

  always @(negedge clk) begin
    if (source_gap > 0 || source_queue.size() == 0) begin
      coded_valid <= 1'b0;
      coded_data <= {$urandom(), $urandom()};
      coded_radio <= 2'($urandom());
      coded_last <= 1'($urandom());
      if (source_gap > 0)
        source_gap--;
    end else begin
      coded_valid <= 1'b1;
      coded_data <= source_queue[0][63:0];
      coded_radio <= source_queue[0][65:64];
      coded_last <= source_queue[0][66];
    end
  end

  int          drop_marks [$];
  int          drop_total = 0;
  int          drop_index = 0;
  longint      drop_previous = 0;

  always @(posedge clk) begin
    // Hold coded_ready to the two-beat rule: low exactly while two beats wait to be placed
    if (rst_n && previous_rst_n && coded_ready !== (int'(dut.hold_count) + int'(dut.taken_valid) < 2))
      fail($sformatf("coded_ready %b with %0d beats held", coded_ready, dut.hold_count + dut.taken_valid));
    if (coded_valid && coded_ready === 1'b1) begin
      // Take a dropped symbol at one beat a cycle once the beats held before it have left
      if (source_queue[0][68]) begin
        drop_total = drop_marks.pop_front();
        drop_index = 1;
      end else if (drop_index > 0 && drop_index < drop_total) begin
        drop_index++;
        if (drop_index >= 4 && cycle != drop_previous + 1)
          fail($sformatf("beat %0d of a dropped symbol waited %0d cycles", drop_index, cycle - drop_previous - 1));
      end
      drop_previous = cycle;
      void'(source_queue.pop_front());
      beats_taken++;
      last_progress = cycle;
      if (source_queue.size() > 0)
        source_gap = source_queue[0][67] ? $urandom_range(3, 1) : 0;
    end
    if (!rst_n && !previous_rst_n && coded_ready !== 1'b0)
      fail("coded_ready high during reset");
    previous_rst_n <= rst_n;
  end

  // Check every store write against the oldest symbol that is not done
  int          done_count = 0;
  bit          map_built = 1'b0;
  logic [63:0] pending_words [int];
  int          length_errors = 0;
  int          dropped = 0;
  bit          ignore = 1'b0;

  task automatic build_map();
    int symbol;
    int packer;
    int address;
    symbol = done_count;
    pending_words.delete();
    if (symbol >= symbol_words.size()) begin
      fail("a store write or symbol beyond the expected symbols");
      return;
    end
    if (grant_half.size() <= symbol) begin
      fail($sformatf("symbol %0d writes before its space is granted", symbol));
      return;
    end
    for (int word = symbol_first[symbol]; word < symbol_first[symbol] + symbol_words[symbol]; word++) begin
      if (grant_whole[symbol]) begin
        packer = word_stream[word];
        address = word_address[word];
      end else begin
        packer = word_stream[word] + 4 * grant_half[symbol][1];
        address = 512 * grant_half[symbol][0] + word_address[word];
      end
      pending_words[1024 * packer + address] = word_data[word];
    end
    map_built = 1'b1;
  endtask

  always @(posedge clk) begin
    int key;
    if (rst_n && !ignore) begin
      for (int partition = 0; partition < 4; partition++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (store_valid[partition][slot]) begin
            if (!map_built)
              build_map();
            key = 1024 * (partition + 4 * slot) + int'(store_addr[partition][10 * slot +: 10]);
            last_progress = cycle;
            if (!pending_words.exists(key)) begin
              fail($sformatf("unexpected write of symbol %0d: packer %0d address %0d data %016h", done_count,
                             partition + 4 * slot, key % 1024, store_data[partition][64 * slot +: 64]));
            end else begin
              if (pending_words[key] !== store_data[partition][64 * slot +: 64])
                fail($sformatf("symbol %0d packer %0d address %0d: data %016h, want %016h", done_count,
                               partition + 4 * slot, key % 1024, store_data[partition][64 * slot +: 64],
                               pending_words[key]));
              pending_words.delete(key);
            end
          end
        end
      end

      // Close the symbol on symbol_done
      if (symbol_done) begin
        if (!map_built)
          build_map();
        if (pending_words.size() != 0)
          fail($sformatf("symbol %0d done with %0d words missing", done_count, pending_words.size()));
        if (done_count < symbol_radio_expected.size()) begin
          if (int'(symbol_radio) != symbol_radio_expected[done_count])
            fail($sformatf("symbol %0d done for radio %0d, want %0d", done_count, symbol_radio,
                           symbol_radio_expected[done_count]));
          if (symbol_halves != (grant_whole[done_count] ? 4'b1111 : 4'b0001 << grant_half[done_count]))
            fail($sformatf("symbol %0d done with halves %b", done_count, symbol_halves));
        end
        done_count++;
        map_built = 1'b0;
        last_progress = cycle;
        if (done_count % 10 == 0)
          $display("[%0d] parser bench: %0d symbols done, %0d beats taken", cycle, done_count, beats_taken);
      end

      // Hold the radio busy while its granted symbol is written
      if (map_built && !symbol_done && !radio_busy[symbol_radio_expected[done_count]])
        fail($sformatf("radio %0d not busy while its symbol %0d is written", symbol_radio_expected[done_count],
                       done_count));
      if (length_error)
        length_errors++;
      if (dropped_symbol)
        dropped++;
    end
  end

  // Stop a run that makes no progress
  always @(posedge clk) begin
    if (cycle - last_progress > 20000) begin
      $display("BENCH FAIL no progress for 20000 cycles, %0d symbols done, %0d beats left", done_count,
               source_queue.size());
      $finish;
    end
  end

  // Run the commands
  task automatic run_commands();
    int handle;
    string kind;
    int value [4];
    logic [63:0] data;
    bit mark_next;
    mark_next = 1'b0;
    handle = $fopen({folder, "/commands.txt"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL no %s/commands.txt", folder);
      $finish;
    end
    while (!$feof(handle)) begin
      if ($fscanf(handle, "%s", kind) != 1) break;
      if (kind == "END") begin
        break;
      end else if (kind == "W") begin
        // Wait for the symbols before this point, then let the parser settle
        void'($fscanf(handle, "%d", value[0]));
        while (source_queue.size() != 0 || done_count < value[0])
          @(posedge clk);
        repeat (40) @(posedge clk);
      end else if (kind == "G") begin
        void'($fscanf(handle, "%d %d %d", value[0], value[1], value[2]));
        grant_stall = value[1];
        table_stall = value[2];
      end else if (kind == "U") begin
        void'($fscanf(handle, "%d %h", value[0], data));
        user_table[value[0]] = data[31:0];
      end else if (kind == "T") begin
        void'($fscanf(handle, "%d %d %h", value[0], value[1], data));
        ru_table[value[0]][value[1]] = data[31:0];
      end else if (kind == "E") begin
        void'($fscanf(handle, "%d %d %d %d", value[0], value[1], value[2], value[3]));
        radio_enable = 3'(value[0]);
        radio_entries = {9'(value[3]), 9'(value[2]), 9'(value[1])};
      end else if (kind == "B") begin
        void'($fscanf(handle, "%d %d %d %h", value[0], value[1], value[2], data));
        if (source_queue.size() == 0)
          source_gap = value[2];
        source_queue.push_back({mark_next, 1'(value[2] != 0), 1'(value[1]), 2'(value[0]), data});
        mark_next = 1'b0;
      end else if (kind == "D") begin
        void'($fscanf(handle, "%d", value[0]));
        drop_marks.push_back(value[0]);
        mark_next = 1'b1;
      end else if (kind == "H") begin
        void'($fscanf(handle, "%d", value[0]));
        forced_half.push_back(value[0]);
      end else if (kind == "I") begin
        // Leave the writes of a symbol that a reset will cut unchecked
        ignore = 1'b1;
      end else if (kind == "R") begin
        // Reset in the middle of a symbol and check that the port takes nothing meanwhile
        void'($fscanf(handle, "%d", value[0]));
        while (source_queue.size() != 0)
          @(posedge clk);
        repeat (value[0]) @(posedge clk);
        $display("[%0d] parser bench: reset after %0d beats", cycle, beats_taken);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        if (coded_ready !== 1'b0)
          fail("coded_ready high in the first cycle after reset");
        while (grant_half.size() > done_count) begin
          void'(grant_half.pop_back());
          void'(grant_whole.pop_back());
        end
        map_built = 1'b0;
        ignore = 1'b0;
      end else begin
        fail({"unknown command ", kind});
      end
    end
    $fclose(handle);
  endtask

  initial begin
    void'($value$plusargs("cases=%s", folder));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_expected();
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    run_commands();
    if (done_count != symbol_words.size())
      fail($sformatf("%0d symbols done, want %0d", done_count, symbol_words.size()));
    if (length_errors != expected_length_errors)
      fail($sformatf("%0d length errors, want %0d", length_errors, expected_length_errors));
    if (dropped != expected_dropped)
      fail($sformatf("%0d dropped symbols, want %0d", dropped, expected_dropped));
    if (errors == 0)
      $display("BENCH PASS %0d symbols, %0d beats, %0d length errors, %0d dropped in %0d cycles", done_count,
               beats_taken, length_errors, dropped, cycle);
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

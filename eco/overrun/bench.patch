--- a/design.json
+++ b/design.json
@@ -77,7 +77,8 @@
       "+test=reset_core",
       "+test=reset_fabric",
       "+test=reset_both",
-      "+test=workload"
+      "+test=workload",
+      "+test=overrun"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/tone_bench_pkg.sv
+++ b/tb/tone_bench_pkg.sv
@@ -11,12 +11,19 @@
   localparam logic [12:0] ADDR_IRQ_ENABLE      = 13'h010;
   localparam logic [12:0] ADDR_LENGTH_ERRORS   = 13'h014;
   localparam logic [12:0] ADDR_DROPPED_SYMBOLS = 13'h018;
+  localparam logic [12:0] ADDR_OVERRUNS        = 13'h01C;
   localparam logic [12:0] ADDR_USER_RANGE      = 13'h020;
   localparam logic [12:0] ADDR_ENTRIES         = 13'h030;
+  localparam logic [12:0] ADDR_OVERRUN_LIMIT   = 13'h040;
   localparam logic [12:0] ADDR_RU_TABLE        = 13'h400;
   localparam logic [12:0] ADDR_USER_TABLE      = 13'h1000;
 
-  localparam logic [31:0] ID_VALUE = 32'h544D_0100;
+  localparam logic [31:0] ID_VALUE = 32'h544D_0103;
+
+  // Overrun monitor
+  localparam int LIMIT_RESET  = 13600;
+  localparam int SHOW_CYCLES  = 4;
+  localparam int COUNT_TOP    = 65535;
 
   // AHB encodings
   localparam logic [1:0] HTRANS_IDLE   = 2'b00;
@@ -105,8 +112,8 @@
     case (address)
       ADDR_ID: return 32'hFFFF_FFFF;
       ADDR_CONTROL, ADDR_STATUS: return 32'h0000_0007;
-      ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE: return 32'h0000_0001;
-      ADDR_LENGTH_ERRORS, ADDR_DROPPED_SYMBOLS: return 32'h0000_FFFF;
+      ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE: return 32'h0000_0003;
+      ADDR_LENGTH_ERRORS, ADDR_DROPPED_SYMBOLS, ADDR_OVERRUNS, ADDR_OVERRUN_LIMIT: return 32'h0000_FFFF;
       13'h020, 13'h024, 13'h028: return 32'h0000_3F3F;
       13'h030, 13'h034, 13'h038: return 32'h0000_01FF;
       default: return 32'h0000_0000;
--- a/tb/tone_mapper_tb.sv
+++ b/tb/tone_mapper_tb.sv
@@ -177,6 +177,7 @@
       return;
     end
     request_started[address_id] = 1'b1;
+    monitor_write_start(address_id);
     ahb_haddr = request_address[address_id];
     ahb_hsize = request_size[address_id];
     ahb_hburst = request_burst[address_id];
@@ -206,15 +207,20 @@
     request_resp[data_id] = resp;
     request_rdata[data_id] = ahb_hrdata;
     request_end_cycle[data_id] = cycle;
+    monitor_write_end(data_id, resp);
     note_progress();
   endfunction
 
   always @(negedge hclk) begin
     if (hresetn !== 1'b1) begin
-      if (address_id >= 0)
+      if (address_id >= 0) begin
         request_resp[address_id] = RESP_ABORTED;
-      if (data_id >= 0 && request_resp[data_id] == RESP_PENDING)
+        monitor_write_end(address_id, RESP_ABORTED);
+      end
+      if (data_id >= 0 && request_resp[data_id] == RESP_PENDING) begin
         request_resp[data_id] = RESP_ABORTED;
+        monitor_write_end(data_id, RESP_ABORTED);
+      end
       address_id = -1;
       data_id = -1;
       data_to_dut = 1'b0;
@@ -297,6 +303,334 @@
     end
   end
 
+  // Overrun monitor model
+  // It follows the definition from the port signals alone. A register write or read crosses
+  // into the core at an unknown cycle between its address phase and its response, so every
+  // outcome that such a window allows is kept, and only the allowed outcomes are accepted.
+  typedef struct {
+    int     count;
+    int     limit_low;
+    int     limit_high;
+    bit     tentative;
+    bit     pending;
+    longint pending_cycle;
+    bit     done;
+    bit [3:0] started;
+  } interval_t;
+
+  interval_t monitor_intervals [3][$];
+  longint    event_early [$];
+  longint    event_late [$];
+  bit        event_sure [$];
+  bit        monitor_at_first = 1'b1;
+  logic [2:0] monitor_control = '0;
+  int        monitor_limit = LIMIT_RESET;
+  int        monitor_epoch = 0;
+  int        control_flight [$];
+  int        limit_flight [$];
+  int        clear_flight [$];
+  int        status_flight [$];
+  int        request_epoch [AHB_IDS];
+  longint    request_start_cycle [AHB_IDS];
+  longint    clear_start = 0;
+  longint    clear_end = 0;
+  longint    status_start = 0;
+  longint    status_end = 0;
+  int        settled_low = 0;
+  int        settled_high = 0;
+  bit        settled_sure = 1'b0;
+  bit        settled_maybe = 1'b0;
+  longint    monitor_events = 0;
+  longint    monitor_sure_events = 0;
+  bit        monitor_report = 1'b0;
+  int        closed_count [3] = '{0, 0, 0};
+  bit        closed_overran [3] = '{1'b0, 1'b0, 1'b0};
+
+  function automatic void add_event(input longint early, input longint late, input bit sure);
+    event_early.push_back(early);
+    event_late.push_back(late);
+    event_sure.push_back(sure);
+    monitor_events++;
+    if (sure)
+      monitor_sure_events++;
+  endfunction
+
+  function automatic void monitor_reset();
+    for (int radio = 0; radio < 3; radio++)
+      monitor_intervals[radio].delete();
+    event_early.delete();
+    event_late.delete();
+    event_sure.delete();
+    control_flight.delete();
+    limit_flight.delete();
+    clear_flight.delete();
+    status_flight.delete();
+    monitor_at_first = 1'b1;
+    monitor_control = '0;
+    monitor_limit = LIMIT_RESET;
+    monitor_epoch++;
+    clear_start = cycle;
+    clear_end = cycle;
+    status_start = cycle;
+    status_end = cycle;
+    settled_low = 0;
+    settled_high = 0;
+    settled_sure = 1'b0;
+    settled_maybe = 1'b0;
+  endfunction
+
+  // Enable values that the core may hold now: 1 sure, 0 never, 2 either
+  function automatic int enable_state(input int radio);
+    bit any_one;
+    bit any_zero;
+    any_one = monitor_control[radio];
+    any_zero = !monitor_control[radio];
+    foreach (control_flight[n]) begin
+      any_one |= request_data[control_flight[n]][radio];
+      any_zero |= !request_data[control_flight[n]][radio];
+    end
+    return any_one && any_zero ? 2 : int'(any_one);
+  endfunction
+
+  // Close an interval, leaving an overrun that may have happened as possible
+  function automatic void close_interval(input interval_t interval);
+    if (interval.pending && !interval.done)
+      add_event(interval.pending_cycle, cycle, 1'b0);
+  endfunction
+
+  function automatic void close_radio(input int radio);
+    foreach (monitor_intervals[radio][n])
+      close_interval(monitor_intervals[radio][n]);
+    monitor_intervals[radio].delete();
+  endfunction
+
+  // Count one busy cycle of an interval, which overruns once at most
+  function automatic void count_interval(inout interval_t interval);
+    interval.count++;
+    if (interval.done)
+      return;
+    if (interval.count == interval.limit_low + 1) begin
+      if (interval.limit_high == interval.limit_low) begin
+        add_event(cycle, cycle, !interval.tentative);
+        interval.done = 1'b1;
+      end else begin
+        interval.pending = 1'b1;
+        interval.pending_cycle = cycle;
+      end
+    end else if (interval.pending && interval.count == interval.limit_high + 1) begin
+      add_event(interval.pending_cycle, cycle, !interval.tentative);
+      interval.done = 1'b1;
+    end
+  endfunction
+
+  function automatic void open_interval(input int radio, input bit tentative);
+    interval_t interval;
+    interval.count = 0;
+    interval.limit_low = monitor_limit;
+    interval.limit_high = monitor_limit;
+    foreach (limit_flight[n]) begin
+      if (int'(request_data[limit_flight[n]][15:0]) < interval.limit_low)
+        interval.limit_low = int'(request_data[limit_flight[n]][15:0]);
+      if (int'(request_data[limit_flight[n]][15:0]) > interval.limit_high)
+        interval.limit_high = int'(request_data[limit_flight[n]][15:0]);
+    end
+    interval.tentative = tentative;
+    interval.pending = 1'b0;
+    interval.pending_cycle = 0;
+    interval.done = 1'b0;
+    interval.started = '0;
+    count_interval(interval);
+    monitor_intervals[radio].push_back(interval);
+  endfunction
+
+  // Step the model over the clk edge that follows this falling edge
+  function automatic void monitor_step(input logic valid, input logic ready, input logic [1:0] radio_code,
+                                       input logic last, input logic reset_n);
+    bit beat;
+    bit busy;
+    bit first;
+    int state;
+    interval_t interval;
+    if (reset_n !== 1'b1) begin
+      monitor_reset();
+      return;
+    end
+    beat = valid === 1'b1 && ready === 1'b1;
+    busy = !(ready === 1'b1 && valid !== 1'b1);
+    first = beat && monitor_at_first;
+    if (beat)
+      monitor_at_first = last === 1'b1;
+    for (int radio = 0; radio < 3; radio++) begin
+      state = enable_state(radio);
+
+      // End the intervals that meet a second symbol of another code, before this cycle counts
+      if (first && int'(radio_code) != radio) begin
+        for (int n = monitor_intervals[radio].size() - 1; n >= 0; n--) begin
+          interval = monitor_intervals[radio][n];
+          if (interval.started[radio_code]) begin
+            close_interval(interval);
+            monitor_intervals[radio].delete(n);
+          end else begin
+            interval.started[radio_code] = 1'b1;
+            monitor_intervals[radio][n] = interval;
+          end
+        end
+      end
+
+      if (first && int'(radio_code) == radio && state == 1) begin
+        if (monitor_intervals[radio].size() > 0) begin
+          closed_count[radio] = monitor_intervals[radio][monitor_intervals[radio].size() - 1].count;
+          closed_overran[radio] = monitor_intervals[radio][monitor_intervals[radio].size() - 1].done;
+        end
+        if (monitor_report)
+          foreach (monitor_intervals[radio][n])
+            if (monitor_intervals[radio][n].count > 2000)
+              $display("[%0d] radio %0d interval closed after %0d busy cycles%s", cycle, radio,
+                       monitor_intervals[radio][n].count, monitor_intervals[radio][n].done ? ", overran" : "");
+        close_radio(radio);
+        open_interval(radio, 1'b0);
+      end else if (first && int'(radio_code) == radio && state == 2) begin
+        foreach (monitor_intervals[radio][n]) begin
+          interval = monitor_intervals[radio][n];
+          interval.tentative = 1'b1;
+          count_interval(interval);
+          monitor_intervals[radio][n] = interval;
+        end
+        open_interval(radio, 1'b1);
+      end else if (busy) begin
+        foreach (monitor_intervals[radio][n]) begin
+          interval = monitor_intervals[radio][n];
+          count_interval(interval);
+          monitor_intervals[radio][n] = interval;
+        end
+      end
+    end
+
+    // Fold old events into the settled counts while no clearing write is in flight
+    if (event_early.size() > 32 && clear_flight.size() == 0 && status_flight.size() == 0) begin
+      while (event_early.size() > 0 && event_late[0] + 2000 < cycle) begin
+        if (event_sure[0] && event_early[0] > clear_end)
+          settled_low++;
+        if (event_late[0] + SHOW_CYCLES >= clear_start)
+          settled_high++;
+        if (event_sure[0] && event_early[0] >= status_end)
+          settled_sure = 1'b1;
+        if (event_late[0] + SHOW_CYCLES >= status_start)
+          settled_maybe = 1'b1;
+        void'(event_early.pop_front());
+        void'(event_late.pop_front());
+        void'(event_sure.pop_front());
+      end
+    end
+  endfunction
+
+  function automatic void drop_flight(inout int flight [$], input int id);
+    foreach (flight[n])
+      if (flight[n] == id) begin
+        flight.delete(n);
+        return;
+      end
+  endfunction
+
+  // Note a write to a monitor register as its address phase starts
+  function automatic void monitor_write_start(input int id);
+    logic [12:0] address;
+    interval_t interval;
+    request_start_cycle[id] = cycle;
+    request_epoch[id] = monitor_epoch;
+    if (request_kind[id] != KIND_WRITE || request_size[id] != HSIZE_WORD)
+      return;
+    address = request_address[id];
+    case (address)
+      ADDR_CONTROL: begin
+        for (int radio = 0; radio < 3; radio++)
+          if (!request_data[id][radio])
+            foreach (monitor_intervals[radio][n]) begin
+              interval = monitor_intervals[radio][n];
+              interval.tentative = 1'b1;
+              monitor_intervals[radio][n] = interval;
+            end
+        control_flight.push_back(id);
+      end
+      ADDR_OVERRUN_LIMIT: limit_flight.push_back(id);
+      ADDR_OVERRUNS: clear_flight.push_back(id);
+      ADDR_IRQ_STATUS: if (request_data[id][1]) status_flight.push_back(id);
+      default: ;
+    endcase
+  endfunction
+
+  // Apply a write to a monitor register once its response is in
+  function automatic void monitor_write_end(input int id, input int resp);
+    bit performed;
+    if (request_kind[id] != KIND_WRITE || request_size[id] != HSIZE_WORD)
+      return;
+    performed = resp == RESP_OKAY && request_epoch[id] == monitor_epoch;
+    case (request_address[id])
+      ADDR_CONTROL: begin
+        drop_flight(control_flight, id);
+        if (performed)
+          monitor_control = request_data[id][2:0];
+        for (int radio = 0; radio < 3; radio++)
+          if (enable_state(radio) == 0)
+            close_radio(radio);
+      end
+      ADDR_OVERRUN_LIMIT: begin
+        drop_flight(limit_flight, id);
+        if (performed)
+          monitor_limit = int'(request_data[id][15:0]);
+      end
+      ADDR_OVERRUNS: begin
+        drop_flight(clear_flight, id);
+        if (performed) begin
+          clear_start = request_start_cycle[id];
+          clear_end = cycle;
+          settled_low = 0;
+          settled_high = 0;
+        end
+      end
+      ADDR_IRQ_STATUS: begin
+        drop_flight(status_flight, id);
+        if (performed && request_data[id][1]) begin
+          status_start = request_start_cycle[id];
+          status_end = cycle;
+          settled_sure = 1'b0;
+          settled_maybe = 1'b0;
+        end
+      end
+      default: ;
+    endcase
+  endfunction
+
+  // Range of OVERRUNS that a read sampled between two cycles may return
+  function automatic void overrun_range(input longint first, input longint final_cycle, output int low,
+                                        output int high);
+    low = settled_low;
+    high = settled_high;
+    foreach (event_early[n]) begin
+      if (event_sure[n] && event_early[n] > clear_end && event_late[n] + SHOW_CYCLES < first)
+        low++;
+      if (event_late[n] + SHOW_CYCLES >= clear_start && event_early[n] <= final_cycle)
+        high++;
+    end
+    low = low > COUNT_TOP ? COUNT_TOP : low;
+    high = high > COUNT_TOP ? COUNT_TOP : high;
+  endfunction
+
+  // State of IRQ_STATUS[1] for a read sampled between two cycles: 1 set, 0 clear, 2 either
+  function automatic int overrun_flag(input longint first, input longint final_cycle);
+    bit sure;
+    bit maybe;
+    sure = settled_sure;
+    maybe = settled_maybe;
+    foreach (event_early[n]) begin
+      if (event_sure[n] && event_early[n] >= status_end && event_late[n] + SHOW_CYCLES < first)
+        sure = 1'b1;
+      if (event_late[n] + SHOW_CYCLES >= status_start && event_early[n] <= final_cycle)
+        maybe = 1'b1;
+    end
+    return sure ? 1 : maybe ? 2 : 0;
+  endfunction
+
   // Coded-bit source
   logic [79:0] source_queue [$];
   logic [79:0] source_beat = '0;
@@ -332,6 +666,7 @@
     if (judge && rst_n === 1'b1 && $isunknown(coded_ready))
       stop_run("coded_ready unknown");
     source_fire = coded_valid && coded_ready === 1'b1;
+    monitor_step(coded_valid, coded_ready, coded_radio, coded_last, rst_n);
   end
 
   // Precoder sink
@@ -672,6 +1007,7 @@
   logic [31:0] shadow_irq_status;
   logic [31:0] shadow_length_errors;
   logic [31:0] shadow_dropped;
+  logic [31:0] shadow_limit;
   logic [31:0] shadow_range [3];
   logic [31:0] shadow_entries [3];
   logic [31:0] shadow_ru [3][256];
@@ -778,6 +1114,7 @@
       shadow_irq_status = '0;
       shadow_length_errors = '0;
       shadow_dropped = '0;
+      shadow_limit = LIMIT_RESET;
       for (int radio = 0; radio < 3; radio++) begin
         shadow_range[radio] = '0;
         shadow_entries[radio] = '0;
@@ -811,7 +1148,8 @@
         case (address)
           ADDR_CONTROL: shadow_control = data & 32'h7;
           ADDR_IRQ_STATUS: shadow_irq_status = shadow_irq_status & ~(data & 32'h1);
-          ADDR_IRQ_ENABLE: shadow_irq_enable = data & 32'h1;
+          ADDR_IRQ_ENABLE: shadow_irq_enable = data & 32'h3;
+          ADDR_OVERRUN_LIMIT: shadow_limit = data & 32'hFFFF;
           ADDR_LENGTH_ERRORS: shadow_length_errors = '0;
           ADDR_DROPPED_SYMBOLS: shadow_dropped = '0;
           13'h020, 13'h024, 13'h028: shadow_range[(address - ADDR_USER_RANGE) >> 2] = data & 32'h3F3F;
@@ -874,11 +1212,29 @@
       value = request_rdata[id];
     endtask
 
+    // IRQ_STATUS[0] and the other registers come from the shadow, IRQ_STATUS[1] and OVERRUNS from the model
     task reg_check(input logic [12:0] address, input logic [31:0] expected);
       logic [31:0] value;
-      reg_read(address, RESP_OKAY, value);
-      if (value !== expected)
+      int id;
+      int low;
+      int high;
+      int flag;
+      id = post_read(address);
+      ahb_wait(id);
+      check_resp(id, RESP_OKAY);
+      value = request_rdata[id];
+      if (address == ADDR_OVERRUNS) begin
+        overrun_range(request_start_cycle[id], request_end_cycle[id], low, high);
+        if ($isunknown(value) || value[31:16] != '0 || int'(value) < low || int'(value) > high)
+          fail($sformatf("OVERRUNS read %08h, the monitor's definition allows %0d to %0d", value, low, high));
+      end else if (address == ADDR_IRQ_STATUS) begin
+        flag = overrun_flag(request_start_cycle[id], request_end_cycle[id]);
+        if ($isunknown(value) || value[31:2] != '0 || value[0] !== expected[0] || (flag != 2 && value[1] !== 1'(flag)))
+          fail($sformatf("IRQ_STATUS read %08h, expected length error bit %0d and overrun bit %s", value,
+                         expected[0], flag == 2 ? "0 or 1" : flag == 1 ? "1" : "0"));
+      end else if (value !== expected) begin
         fail($sformatf("read of 0x%03h gave %08h, expected %08h", address, value, expected));
+      end
     endtask
 
     // Compare every register with the shadow
@@ -889,6 +1245,8 @@
       reg_check(ADDR_IRQ_ENABLE, shadow_irq_enable);
       reg_check(ADDR_LENGTH_ERRORS, shadow_length_errors);
       reg_check(ADDR_DROPPED_SYMBOLS, shadow_dropped);
+      reg_check(ADDR_OVERRUNS, '0);
+      reg_check(ADDR_OVERRUN_LIMIT, shadow_limit);
       for (int radio = 0; radio < 3; radio++) begin
         reg_check(ADDR_USER_RANGE + 13'(4 * radio), shadow_range[radio]);
         reg_check(ADDR_ENTRIES + 13'(4 * radio), shadow_entries[radio]);
@@ -1209,6 +1567,7 @@
       reg_check(ADDR_LENGTH_ERRORS, shadow_length_errors);
       reg_check(ADDR_DROPPED_SYMBOLS, shadow_dropped);
       reg_check(ADDR_IRQ_STATUS, shadow_irq_status);
+      reg_check(ADDR_OVERRUNS, '0);
     endtask
 
     // Run a case from its vector files
@@ -1334,6 +1693,9 @@
       $display("FIGURE period_cycles %0d", worst);
       if (worst > 13600)
         fail($sformatf("period of %0d cycles exceeds 13600", worst));
+      $display("[%0d] overruns of the monitor's definition during the workload: %0d", cycle, monitor_events);
+      if (monitor_events != 0)
+        fail("the sustained workload overran at the reset limit");
     endtask
 
     // Pick a value for the rule checks, keeping the ranges
@@ -1393,7 +1755,7 @@
       $display("[%0d] ERROR responses", cycle);
       reg_write(ru_address(1, 9), 32'hC001_D00D, RESP_OKAY);
       reg_write(user_address(7), 32'h0123_4567, RESP_OKAY);
-      unmapped = '{13'h01C, 13'h02C, 13'h03C, 13'h040, 13'h100, 13'h3FC, 13'h1100, 13'h1800, 13'h1FFC};
+      unmapped = '{13'h02C, 13'h03C, 13'h100, 13'h3FC, 13'h1100, 13'h1800, 13'h1FFC};
       foreach (unmapped[n]) begin
         ids.push_back(post_read(unmapped[n]));
         ids.push_back(post_write(unmapped[n], random32()));
@@ -1759,10 +2121,20 @@
       end
     endfunction
 
+    // Add the overrun bit, as the model gives it for the last few cycles, to the expected level
     task check_irq(input logic expected);
+      int flag;
       repeat (12) @(posedge hclk);
-      if (ahb_irq !== expected)
-        fail($sformatf("ahb_irq is %b, expected %b", ahb_irq, expected));
+      flag = shadow_irq_enable[1] ? overrun_flag(cycle - 12, cycle) : 0;
+      if (expected || flag == 1) begin
+        if (ahb_irq !== 1'b1)
+          fail($sformatf("ahb_irq is %b, expected 1", ahb_irq));
+      end else if (flag == 0) begin
+        if (ahb_irq !== 1'b0)
+          fail($sformatf("ahb_irq is %b, expected 0", ahb_irq));
+      end else if ($isunknown(ahb_irq)) begin
+        fail("ahb_irq unknown");
+      end
     endtask
 
     // Stops of a radio in mid-traffic
@@ -2586,6 +2958,623 @@
       check_quiet();
       test_mode = 1'b0;
     endtask
+
+    // Overrun monitor run
+
+    // Offer symbols at given cycles, each behind the ones before it
+    // A negative time offers the symbol that many cycles after the source has run dry.
+    longint play_start;
+
+    task play(input int symbols [$], input longint at [$]);
+      longint start;
+      start = play_start;
+      foreach (symbols[n]) begin
+        if (at[n] < 0) begin
+          while (source_queue.size() > 0 || source_have)
+            @(negedge clk);
+          repeat (-at[n]) @(negedge clk);
+        end else begin
+          while (cycle < start + at[n])
+            @(negedge clk);
+        end
+        send_symbol(symbols[n], COMPARE_FULL);
+      end
+    endtask
+
+    function void push_short(input int radio, input int count);
+      for (int n = 0; n < count; n++)
+        source_queue.push_back({8'd0, 5'd0, 1'b1, 2'(radio), random32(), random32()});
+    endfunction
+
+    // Push part of one symbol, ending it if asked
+    function void push_part(input int radio, input int count, input bit last);
+      for (int n = 0; n < count; n++)
+        source_queue.push_back({8'd0, 5'd0, last && n == count - 1, 2'(radio), random32(), random32()});
+    endfunction
+
+    task wait_quiet();
+      wait_drain();
+      repeat (40) @(negedge clk);
+    endtask
+
+    // Require overruns, or none, since the last mark
+    longint claim_sure;
+    longint claim_all;
+
+    function void mark_events();
+      claim_sure = monitor_sure_events;
+      claim_all = monitor_events;
+    endfunction
+
+    task claim(input string label, input bit flags);
+      longint sure;
+      longint all;
+      sure = monitor_sure_events - claim_sure;
+      all = monitor_events - claim_all;
+      $display("[%0d] %s: %0d overruns%s", cycle, label, sure, flags ? ", must flag" : ", must not flag");
+      if (flags && sure == 0)
+        fail($sformatf("%s: no overrun", label));
+      if (!flags && all != 0)
+        fail($sformatf("%s: %0d overruns", label, all));
+    endtask
+
+    task clear_overruns();
+      reg_write(ADDR_OVERRUNS, 32'h0, RESP_OKAY);
+      reg_write(ADDR_IRQ_STATUS, 32'h2, RESP_OKAY);
+      reg_check(ADDR_OVERRUNS, '0);
+      reg_check(ADDR_IRQ_STATUS, shadow_irq_status);
+    endtask
+
+    task configure(input string name, input bit no_entries);
+      reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
+      wait_status(3'b000);
+      load_case(name);
+      load_config(1'b1);
+      segment_case();
+      if (no_entries) begin
+        reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
+        for (int radio = 0; radio < 3; radio++)
+          reg_write(ADDR_ENTRIES + 13'(4 * radio), 32'h0, RESP_OKAY);
+        reg_write(ADDR_CONTROL, 32'h7, RESP_OKAY);
+      end
+      reg_write(ADDR_LENGTH_ERRORS, 32'h0, RESP_OKAY);
+      reg_write(ADDR_DROPPED_SYMBOLS, 32'h0, RESP_OKAY);
+      reg_write(ADDR_IRQ_STATUS, 32'h3, RESP_OKAY);
+      reg_write(ADDR_IRQ_ENABLE, 32'h3, RESP_OKAY);
+      shadow_irq_status = '0;
+    endtask
+
+    // Poll STATUS until a radio reads stopped, whatever the others do
+    task wait_stopped(input int radio);
+      logic [31:0] value;
+      for (int poll = 0; poll < 400; poll++) begin
+        reg_read(ADDR_STATUS, RESP_OKAY, value);
+        if (!value[radio])
+          return;
+        repeat (20) @(posedge hclk);
+      end
+      fail($sformatf("STATUS shows radio %0d running after its stop", radio));
+    endtask
+
+    // Close every interval between scenarios, because a radio left without symbols keeps counting
+    task restart_intervals();
+      wait_quiet();
+      reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
+      wait_status(3'b000);
+      reg_write(ADDR_CONTROL, 32'h7, RESP_OKAY);
+    endtask
+
+    // Registers of the monitor
+    task overrun_registers();
+      int ids [$];
+      $display("[%0d] overrun registers: reset values, fields and ERROR cases", cycle);
+      check_registers();
+      reg_write(ADDR_OVERRUN_LIMIT, 32'hFFFF_A5C3, RESP_OKAY);
+      reg_check(ADDR_OVERRUN_LIMIT, 32'h0000_A5C3);
+      reg_write(ADDR_OVERRUN_LIMIT, 32'h0001_0000, RESP_OKAY);
+      reg_check(ADDR_OVERRUN_LIMIT, 32'h0);
+      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFE, RESP_OKAY);
+      reg_write(ADDR_OVERRUNS, 32'hFFFF_FFFF, RESP_OKAY);
+      reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, RESP_OKAY);
+      check_registers();
+      check_irq(1'b0);
+      reg_write(ADDR_OVERRUN_LIMIT, 32'(LIMIT_RESET), RESP_OKAY);
+      reg_write(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY);
+      for (int target = 0; target < 2; target++) begin
+        for (int size = 0; size < 8; size++) begin
+          for (int offset = 0; offset < 4; offset++) begin
+            if (size == int'(HSIZE_WORD) && offset == 0)
+              continue;
+            ids.push_back(ahb_post(KIND_READ, (target ? ADDR_OVERRUN_LIMIT : ADDR_OVERRUNS) + 13'(offset), '0,
+                                   3'(size), HBURST_SINGLE));
+            ids.push_back(ahb_post(KIND_WRITE, (target ? ADDR_OVERRUN_LIMIT : ADDR_OVERRUNS) + 13'(offset),
+                                   random32(), 3'(size), HBURST_SINGLE));
+          end
+        end
+      end
+      foreach (ids[n]) begin
+        ahb_wait(ids[n]);
+        check_resp(ids[n], RESP_ERROR);
+      end
+      check_registers();
+    endtask
+
+    // Limits, the interrupt, overruns in one cycle, saturation and clears, with one-beat symbols
+    // Every radio has ENTRIES 0, so each one-beat symbol is a length error. A long symbol of code 3
+    // keeps the stream busy without opening an interval, and as one symbol it ends none.
+    task overrun_limits();
+      longint sure_mark;
+      longint same;
+      int length_errors;
+      int dropped;
+      int count;
+      int limit;
+      int last_cycle;
+      int id;
+      configure("tables", 1'b1);
+      length_errors = 0;
+      dropped = 0;
+
+      $display("[%0d] limit 0: every interval overruns in its opening cycle", cycle);
+      reg_write(ADDR_OVERRUN_LIMIT, 32'h0, RESP_OKAY);
+      sure_mark = monitor_sure_events;
+      push_short(0, 1);
+      push_short(1, 2);
+      push_short(3, 3);
+      push_short(2, 1);
+      wait_quiet();
+      length_errors += 4;
+      dropped += 3;
+      if (monitor_sure_events - sure_mark != 4)
+        fail($sformatf("limit 0: four openings gave %0d overruns in the model", monitor_sure_events - sure_mark));
+      shadow_irq_status = 32'h1;
+      expect_counters(length_errors, dropped);
+
+      $display("[%0d] interrupt and its enable", cycle);
+      shadow_irq_status = 32'h1;
+      reg_write(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY);
+      check_irq(1'b0);
+      reg_write(ADDR_IRQ_ENABLE, 32'h2, RESP_OKAY);
+      check_irq(1'b0);
+      reg_write(ADDR_IRQ_STATUS, 32'h2, RESP_OKAY);
+      check_irq(1'b0);
+      reg_check(ADDR_IRQ_STATUS, shadow_irq_status);
+      reg_write(ADDR_IRQ_ENABLE, 32'h1, RESP_OKAY);
+      check_irq(1'b1);
+      reg_write(ADDR_IRQ_STATUS, 32'h1, RESP_OKAY);
+      check_irq(1'b0);
+      reg_write(ADDR_OVERRUNS, 32'h1234_5678, RESP_OKAY);
+      reg_write(ADDR_IRQ_ENABLE, 32'h3, RESP_OKAY);
+      expect_counters(length_errors, dropped);
+
+      $display("[%0d] three radios overrun in one cycle", cycle);
+      limit = 60;
+      sure_mark = monitor_sure_events;
+      for (int radio = 0; radio < 3; radio++) begin
+        count = radio == 0 ? 0 : monitor_intervals[0][0].count;
+        reg_write(ADDR_OVERRUN_LIMIT, 32'(limit - count), RESP_OKAY);
+        push_short(radio, 1);
+        wait_quiet();
+      end
+      push_part(3, 80, 1'b1);
+      wait_quiet();
+      length_errors += 3;
+      dropped += 1;
+      same = 0;
+      for (int n = event_early.size() - 2; n >= 0 && n >= event_early.size() - 3; n--)
+        if (event_early[n] == event_early[event_early.size() - 1] && event_sure[n])
+          same++;
+      shadow_irq_status = 32'h1;
+      $display("[%0d] %0d overruns, %0d of them in the cycle of another", cycle, monitor_sure_events - sure_mark, same);
+      if (monitor_sure_events - sure_mark != 3 || same != 2)
+        fail("the three radios did not overrun in one cycle");
+      expect_counters(length_errors, dropped);
+      check_irq(1'b0);
+
+      $display("[%0d] radio stopped during an interval", cycle);
+      reg_write(ADDR_OVERRUN_LIMIT, 32'd100, RESP_OKAY);
+      mark_events();
+      sure_mark = monitor_sure_events;
+      push_short(0, 1);
+      push_part(3, 20, 1'b0);
+      wait_quiet();
+      reg_write(ADDR_CONTROL, 32'h6, RESP_OKAY);
+      push_part(3, 200, 1'b1);
+      wait_quiet();
+      claim("stopped radio", 1'b0);
+      reg_write(ADDR_OVERRUN_LIMIT, 32'd10, RESP_OKAY);
+      reg_write(ADDR_CONTROL, 32'h7, RESP_OKAY);
+      push_short(0, 1);
+      push_part(3, 30, 1'b0);
+      wait_quiet();
+      reg_write(ADDR_CONTROL, 32'h6, RESP_OKAY);
+      push_part(3, 30, 1'b1);
+      wait_quiet();
+      length_errors += 2;
+      dropped += 2;
+      claim("overrun before the stop", 1'b1);
+      shadow_irq_status = 32'h1;
+      expect_counters(length_errors, dropped);
+      reg_write(ADDR_CONTROL, 32'h7, RESP_OKAY);
+
+      // Open radio A's interval at the largest limit and write limit 0 while it is open
+      $display("[%0d] limit 65535 with 2000 busy cycles, then saturation with an overrun and a length error in each cycle",
+               cycle);
+      clear_overruns();
+      reg_write(ADDR_OVERRUN_LIMIT, 32'hFFFF, RESP_OKAY);
+      mark_events();
+      push_short(0, 1);
+      wait_quiet();
+      reg_write(ADDR_OVERRUN_LIMIT, 32'h0, RESP_OKAY);
+      push_part(3, 2000, 1'b1);
+      wait_quiet();
+      length_errors += 1;
+      dropped += 1;
+      $display("[%0d] radio A interval at %0d busy cycles", cycle, monitor_intervals[0][0].count);
+      claim("limit 65535", 1'b0);
+      expect_counters(length_errors, dropped);
+
+      // Open radio B at limit 0 in every cycle until OVERRUNS saturates
+      push_short(1, 65534);
+      wait_quiet();
+      length_errors += 65534;
+      expect_counters(length_errors, dropped);
+      push_short(1, 3);
+      wait_quiet();
+      length_errors += 3;
+      expect_counters(length_errors, dropped);
+      reg_write(ADDR_IRQ_STATUS, 32'h2, RESP_OKAY);
+      reg_check(ADDR_IRQ_STATUS, 32'h1);
+      push_short(2, 1);
+      wait_quiet();
+      length_errors += 1;
+      expect_counters(length_errors, dropped);
+      reg_check(ADDR_OVERRUNS, 32'(COUNT_TOP));
+
+      // Clear and write of 1 to IRQ_STATUS[1] while every cycle overruns
+      $display("[%0d] counter clear, IRQ_STATUS write and limit write during overruns", cycle);
+      for (int round = 0; round < 3; round++) begin
+        push_short(round, 400);
+        repeat (50) @(negedge clk);
+        case (round)
+          0: id = post_write(ADDR_OVERRUNS, 32'h0);
+          1: id = post_write(ADDR_IRQ_STATUS, 32'h2);
+          default: id = post_write(ADDR_OVERRUN_LIMIT, 32'h1);
+        endcase
+        ahb_wait(id);
+        check_resp(id, RESP_OKAY);
+        apply_write(request_address[id], request_data[id]);
+        wait_quiet();
+        length_errors += 400;
+        $display("[%0d] write to 0x%03h during overruns done", cycle, request_address[id]);
+        expect_counters(length_errors, dropped);
+      end
+      reg_write(ADDR_OVERRUN_LIMIT, 32'(LIMIT_RESET), RESP_OKAY);
+      reg_write(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY);
+      check_registers();
+    endtask
+
+    // Resets in mid-interval and an access in the first cycle after each
+    task overrun_resets();
+      int first_id;
+      int low;
+      int high;
+      for (int kind = 0; kind < 3; kind++) begin
+        configure("tables", 1'b1);
+        reg_write(ADDR_OVERRUN_LIMIT, 32'd300, RESP_OKAY);
+        reg_write(ADDR_IRQ_ENABLE, 32'h2, RESP_OKAY);
+        push_short(0, 1);
+        push_part(3, 100, 1'b0);
+        wait_quiet();
+        $display("[%0d] %s reset with radio A's interval at %0d of 301 busy cycles", cycle,
+                 kind == 0 ? "core" : kind == 1 ? "fabric" : "both", monitor_intervals[0][0].count);
+        mark_events();
+        push_part(3, 400, 1'b1);
+        repeat (60) @(negedge clk);
+        #0.23;
+        if (kind != 1)
+          rst_n = 1'b0;
+        if (kind != 0) begin
+          hresetn = 1'b0;
+          junk_in_reset = 1'b1;
+        end
+        if (kind != 1)
+          source_abort();
+        #(reset_length_ns);
+        junk_in_reset = 1'b0;
+        if (kind == 1) begin
+          wait_quiet();
+          if (ahb_irq !== 1'b0)
+            fail("ahb_irq high while the fabric side is in reset");
+        end
+        fork
+          if (kind != 1)
+            release_core();
+          if (kind != 0)
+            release_fabric();
+        join
+        first_id = post_read(ADDR_OVERRUNS);
+        ahb_wait(first_id);
+        $display("[%0d] OVERRUNS read in the first cycle after the reset: %s %08h", cycle,
+                 resp_name(request_resp[first_id]), request_rdata[first_id]);
+        if (request_resp[first_id] != RESP_OKAY && request_resp[first_id] != RESP_ERROR)
+          fail("access in the first cycle after reset lost");
+        if (request_resp[first_id] == RESP_OKAY) begin
+          overrun_range(request_start_cycle[first_id], request_end_cycle[first_id], low, high);
+          if (int'(request_rdata[first_id]) < low || int'(request_rdata[first_id]) > high)
+            fail($sformatf("OVERRUNS read %08h after the reset, allowed %0d to %0d", request_rdata[first_id], low, high));
+        end
+        if (kind == 1) begin
+          wait_drain();
+          claim("interval kept through the fabric reset", 1'b1);
+          shadow_dropped = 32'd1;
+          shadow_length_errors = 32'd1;
+          shadow_irq_status = 32'h1;
+          check_irq(1'b0);
+          check_registers();
+        end else begin
+          wait_core_ready();
+          reset_core_shadow();
+          check_registers();
+          reg_write(ADDR_CONTROL, 32'h7, RESP_OKAY);
+          mark_events();
+          push_part(3, 400, 1'b1);
+          wait_quiet();
+          claim("interval closed by the core reset", 1'b0);
+          shadow_dropped = 32'd1;
+          check_registers();
+          check_tables();
+        end
+      end
+    endtask
+
+    // Stop a radio, rewrite its tables and start it again while the others run
+    task overrun_restart();
+      int symbol_a;
+      int symbol_b;
+      int symbol_c;
+      int pairs;
+      logic [31:0] saved;
+      configure("tables", 1'b0);
+      symbol_a = first_symbol_of(0);
+      symbol_b = first_symbol_of(1);
+      symbol_c = first_symbol_of(2);
+      $display("[%0d] radio A stopped, rewritten and restarted while radios B and C run", cycle);
+      mark_events();
+      send_symbol(symbol_a, COMPARE_FULL);
+      send_symbol(symbol_b, COMPARE_FULL);
+      send_symbol(symbol_c, COMPARE_FULL);
+      wait_source(source_target());
+      reg_write(ADDR_CONTROL, 32'h6, RESP_OKAY);
+      pairs = 3;
+      for (int n = 0; n < pairs; n++) begin
+        send_symbol(symbol_b, COMPARE_FULL);
+        send_symbol(symbol_c, COMPARE_FULL);
+      end
+      wait_stopped(0);
+      saved = shadow_ru[0][0];
+      reg_write(ru_address(0, 0), saved ^ 32'h0000_0008, RESP_OKAY);
+      reg_write(ru_address(0, 0), saved, RESP_OKAY);
+      wait_drain();
+      $display("[%0d] %0d pairs of radio B and C symbols sent while radio A was stopped", cycle, pairs);
+      reg_write(ADDR_CONTROL, 32'h7, RESP_OKAY);
+      send_symbol(symbol_a, COMPARE_FULL);
+      send_symbol(symbol_b, COMPARE_FULL);
+      send_symbol(symbol_c, COMPARE_FULL);
+      wait_quiet();
+      claim("stop, rewrite and restart", 1'b0);
+      expect_counters(0, 0);
+      check_tables();
+    endtask
+
+    // Play a timeline whose last symbol closes the radio A interval under test, then cut it short
+    // The last symbol is not mapped: once its first beat is taken and every earlier beat has left,
+    // the source stops and a core reset clears the block, which saves its write and passes.
+    task play_and_cut(input int symbols [$], input longint at [$]);
+      int closing;
+      longint first_beat;
+      closing = symbols.pop_back();
+      play(symbols, at);
+      if (at[at.size() - 1] < 0) begin
+        while (source_queue.size() > 0 || source_have)
+          @(negedge clk);
+        repeat (-at[at.size() - 1]) @(negedge clk);
+      end else begin
+        while (cycle < play_start + at[at.size() - 1])
+          @(negedge clk);
+      end
+      first_beat = source_target();
+      send_symbol(closing, COMPARE_NONE);
+      wait_source(first_beat + 1);
+
+      // Stop the source just after a clk edge, so that the model and the block see the same beats
+      @(posedge clk);
+      #0.1;
+      source_abort();
+      while (expect_queue.size() > 0)
+        @(negedge clk);
+      repeat (40) @(negedge clk);
+      $display("[%0d] radio A interval closed after %0d busy cycles%s; source stopped, block reset", cycle,
+               closed_count[0], closed_overran[0] ? ", overran" : "");
+    endtask
+
+    task cut_reset();
+      expect_counters(0, 0);
+      rst_n = 1'b0;
+      #(reset_length_ns);
+      release_core();
+      wait_core_ready();
+      reset_core_shadow();
+      load_config(1'b0);
+      reg_write(ADDR_IRQ_ENABLE, 32'h3, RESP_OKAY);
+      check_registers();
+    endtask
+
+    // Write only what differs from the tables in place, for a case that shares them
+    task load_changes(input string name);
+      int count;
+      logic [12:0] address;
+      logic [31:0] data;
+      reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
+      wait_status(3'b000);
+      load_case(name);
+      count = 0;
+      for (int line = 0; line < ahb_count; line++) begin
+        address = ahb_file[line][44:32];
+        data = ahb_file[line][31:0];
+        if (address == ADDR_CONTROL || address == ADDR_IRQ_ENABLE || shadow_holds(address, data))
+          continue;
+        reg_write(address, data, RESP_OKAY);
+        count++;
+      end
+      reg_write(ADDR_CONTROL, ahb_file[ahb_count - 1][31:0], RESP_OKAY);
+      segment_case();
+      $display("[%0d] case %s: %0d writes differ from the tables in place", cycle, name, count);
+    endtask
+
+    // Guard-interval mix and an idle gap with the workload's tables
+    // Radio A every 16,000 cycles and radios B and C every 13,600 put two radio B and C symbols
+    // into radio A's first interval. A gap of 4,000 idle cycles then makes the second interval
+    // longer than 13,600 cycles, of which the busy cycles stay below it.
+    task overrun_paced();
+      int a;
+      int b;
+      int c;
+      configure("workload", 1'b0);
+      a = nth_symbol_of(0, 0);
+      b = nth_symbol_of(1, 0);
+      c = nth_symbol_of(2, 0);
+      $display("[%0d] guard-interval mix: radio A every 16000 cycles, radios B and C every 13600, then an idle gap",
+               cycle);
+      mark_events();
+      play_start = cycle;
+      play_and_cut('{a, b, c, b, c, a, b, c, a}, '{0, 100, 100, 13700, 13700, 16000, 16000, 16000, -4000});
+      claim("guard-interval mix and idle gap", 1'b0);
+      cut_reset();
+    endtask
+
+    // Probe tables and the BCC share, at full rate and paced at one set every 13,600 cycles
+    // A flag case must overrun in the radio A interval closed by the last symbol, which is the
+    // first interval after the block has filled.
+    task overrun_probe(input string name, input bit flags, input int full_sets, input int paced_sets, input bit shared);
+      int sets;
+      int a;
+      int b;
+      int c;
+      int symbols [$];
+      longint at [$];
+      if (shared)
+        load_changes(name);
+      else
+        configure(name, 1'b0);
+      reg_write(ADDR_IRQ_ENABLE, 32'h3, RESP_OKAY);
+      a = nth_symbol_of(0, 0);
+      b = nth_symbol_of(1, 0);
+      c = nth_symbol_of(2, 0);
+      for (int paced = 0; paced < 2; paced++) begin
+        sets = paced ? paced_sets : full_sets;
+        $display("[%0d] case %s %s, %0d sets", cycle, name, paced ? "paced at one set every 13600 cycles" : "at full rate",
+                 sets);
+        symbols.delete();
+        at.delete();
+        for (int set = 0; set < sets; set++) begin
+          symbols.push_back(a);
+          symbols.push_back(b);
+          symbols.push_back(c);
+          for (int n = 0; n < 3; n++)
+            at.push_back(paced ? 13600 * set : 0);
+        end
+        symbols.push_back(a);
+        at.push_back(paced ? 13600 * sets : 0);
+        mark_events();
+        play_start = cycle;
+        play_and_cut(symbols, at);
+        claim({name, paced ? " paced" : " at full rate"}, flags);
+        if (flags && !closed_overran[0])
+          fail($sformatf("%s: the last radio A interval, %0d busy cycles, did not overrun", name, closed_count[0]));
+        cut_reset();
+      end
+    endtask
+
+    task run_overrun();
+      monitor_report = 1'b1;
+      overrun_registers();
+      overrun_limits();
+      overrun_resets();
+      overrun_restart();
+      overrun_status();
+      overrun_paced();
+      overrun_probe("overrun_ru26_256", 1'b0, 1, 1, 1'b0);
+      overrun_probe("overrun_ru26_224", 1'b0, 1, 1, 1'b1);
+      overrun_probe("overrun_bcc_share", 1'b1, 2, 3, 1'b0);
+      check_registers();
+      wait_status(shadow_control[2:0]);
+      check_quiet();
+    endtask
+
+    // STATUS[3] with one partition carrying the slow lane
+    // Radio B carries one RU242 whose only user is a BCC stream on partition k, so partition k
+    // finishes a pass last. The four partitions are alike, so the reads of STATUS polled from the
+    // same clock phase must give the same sequence for every k.
+    task overrun_status();
+      bit busy_reads [4][$];
+      int id;
+      int beats;
+      int polls;
+      longint start;
+      longint spacing;
+      longint phase;
+      $display("[%0d] STATUS[3] polled while partition k alone carries a BCC lane", cycle);
+      reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
+      wait_status(3'b000);
+      reg_write(ADDR_USER_RANGE, 32'h0000_3F3F, RESP_OKAY);
+      reg_write(ADDR_USER_RANGE + 13'h4, 32'h0000_0B08, RESP_OKAY);
+      reg_write(ADDR_USER_RANGE + 13'h8, 32'h0000_3E3E, RESP_OKAY);
+      for (int k = 0; k < 4; k++)
+        reg_write(user_address(8 + k), 32'h9 | 32'(k) << 4, RESP_OKAY);
+      reg_write(ADDR_ENTRIES + 13'h4, 32'h1, RESP_OKAY);
+      sink_discard = 1'b1;
+      polls = 14;
+      @(posedge hclk);
+      phase = cycle % 5;
+      for (int offset = 0; offset < 3; offset++) begin
+        for (int k = 0; k < 4; k++) begin
+          busy_reads[k].delete();
+          reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
+          wait_status(3'b000);
+          reg_write(ru_address(1, 0), 32'h0020_0003 | 32'(8 + k) << 15, RESP_OKAY);
+          reg_write(ADDR_CONTROL, 32'h2, RESP_OKAY);
+          beats = radio_symbol_beats(1);
+
+          // Start from the same phase of clk and hclk, which repeats every five clk cycles
+          do @(posedge hclk); while (cycle % 5 != phase);
+          repeat (offset) @(negedge clk);
+          start = cycle;
+          for (int n = 0; n < beats; n++)
+            source_queue.push_back({8'd0, 5'd0, n == beats - 1, 2'd1, random32(), random32()});
+          for (int poll = 0; poll < polls; poll++) begin
+            id = post_read(ADDR_STATUS);
+            ahb_wait(id);
+            check_resp(id, RESP_OKAY);
+            busy_reads[k].push_back(request_rdata[id][3]);
+          end
+          spacing = (cycle - start) / polls;
+          wait_drain();
+        end
+        $display("[%0d] phase %0d: STATUS[3] read 1 in %0d of %0d polls (%0d cycles apart) for partition 0",
+                 cycle, offset, busy_reads[0].sum() with (int'(item)), polls, spacing);
+        for (int k = 1; k < 4; k++)
+          if (busy_reads[k] != busy_reads[0])
+            fail($sformatf("STATUS[3] polled at phase %0d differs between partition 0 and partition %0d", offset, k));
+      end
+      sink_discard = 1'b0;
+      reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
+      wait_status(3'b000);
+      reg_write(ADDR_ENTRIES + 13'h4, 32'h0, RESP_OKAY);
+      for (int radio = 0; radio < 3; radio++)
+        reg_write(ADDR_USER_RANGE + 13'(4 * radio), 32'h0, RESP_OKAY);
+      expect_counters(0, 0);
+    endtask
   endclass
 
   // Run selection
@@ -2602,7 +3591,7 @@
     case_name = test_name;
     if (test_name == "random")
       case_name = $sformatf("random%0d", seed);
-    if (test_name == "reset_core" || test_name == "reset_fabric" || test_name == "reset_both")
+    if (test_name == "reset_core" || test_name == "reset_fabric" || test_name == "reset_both" || test_name == "overrun")
       case_name = "tables";
     void'($value$plusargs("case=%s", case_name));
     reset_length_ns = 16.0 * hclk_period_ns;
@@ -2625,6 +3614,7 @@
       "reset_core": steps.run_reset(1'b1, 1'b0);
       "reset_fabric": steps.run_reset(1'b0, 1'b1);
       "reset_both": steps.run_reset(1'b1, 1'b1);
+      "overrun": steps.run_overrun();
       default: stop_run($sformatf("unknown run %s", test_name));
     endcase
     $display("[%0d] %0d precoder beats compared, %0d coded beats sent", cycle, sink_count, source_sent);
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -128,7 +128,7 @@
     @(negedge hclk);
     ahb_hsel = 1'b0;
     ahb_htrans = 2'b00;
-    if ($isunknown(ahb_hrdata) || ahb_hrdata !== 32'h544D_0100) begin
+    if ($isunknown(ahb_hrdata) || ahb_hrdata !== 32'h544D_0103) begin
       failures++;
       $display("XCHECK identity read gave %h", ahb_hrdata);
     end

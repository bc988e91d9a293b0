diff --git a/design.json b/design.json
index 11cdf5d..62f1347 100644
--- a/design.json
+++ b/design.json
@@ -20,6 +20,7 @@
     "rtl/top/ahb_slave.sv",
     "rtl/top/entry_fetch.sv",
     "rtl/top/lane_aligner.sv",
+    "rtl/top/overrun_monitor.sv",
     "rtl/top/pass_scheduler.sv",
     "rtl/top/register_file.sv",
     "rtl/top/reset_control.sv",
diff --git a/rtl/top/ahb_slave.sv b/rtl/top/ahb_slave.sv
index 8d22f47..855b91f 100644
--- a/rtl/top/ahb_slave.sv
+++ b/rtl/top/ahb_slave.sv
@@ -29,7 +29,7 @@ module ahb_slave (
   input  logic        response_error
 );
 
-  localparam logic [31:0] IDENTITY = 32'h544D_0100;
+  localparam logic [31:0] IDENTITY = 32'h544D_0103;
 
   typedef enum logic [2:0] {
     READY,
@@ -70,12 +70,14 @@ module ahb_slave (
 
   always_comb begin
     mapped = 1'b0;
-    if (word <= 11'h006) begin
+    if (word <= 11'h007) begin
       mapped = 1'b1;
     end else if (word >= 11'h008 && word <= 11'h00A) begin
       mapped = 1'b1;
     end else if (word >= 11'h00C && word <= 11'h00E) begin
       mapped = 1'b1;
+    end else if (word == 11'h010) begin
+      mapped = 1'b1;
     end else if (word >= 11'h100 && word <= 11'h43F) begin
       mapped = 1'b1;
     end
diff --git a/rtl/top/overrun_monitor.sv b/rtl/top/overrun_monitor.sv
new file mode 100644
index 0000000..4e5bf03
--- /dev/null
+++ b/rtl/top/overrun_monitor.sv
@@ -0,0 +1,177 @@
+// Symbol period overrun monitor
+
+module overrun_monitor (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  input  logic        coded_valid,
+  input  logic        coded_ready,
+  input  logic [1:0]  coded_radio,
+  input  logic        coded_last,
+  input  logic [2:0]  radio_enable,
+  input  logic [15:0] limit,
+
+  output logic        overrun
+);
+
+  logic       valid_s;
+  logic       ready_s;
+  logic [1:0] radio_s;
+  logic       last_s;
+  logic [2:0] enable_s;
+  logic       at_first;
+  logic       beat;
+  logic       busy;
+  logic       first_beat;
+  logic       limit_zero;
+  logic [2:0] opening;
+  logic [2:0] closing;
+  logic [2:0][2:0] started;
+  logic [2:0][2:0] starting;
+  logic [2:0][3:0] started_code;
+  logic [2:0] armed;
+  logic [2:0][7:0] remaining_low;
+  logic [2:0][7:0] remaining_high;
+  logic [2:0] overrun_now;
+  logic [2:0] overrun_seen;
+  logic [2:0] backlog;
+  logic [2:0] backlog_sum;
+  logic [1:0] seen_count;
+
+  // Register the ports
+  // The enables are sampled with the port signals, so that the monitor sees each symbol's
+  // enable exactly as the core held it in the cycle that took its first beat.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      valid_s <= 1'b0;
+      ready_s <= 1'b0;
+      radio_s <= 2'd0;
+      last_s <= 1'b0;
+      enable_s <= 3'd0;
+    end else begin
+      valid_s <= coded_valid;
+      ready_s <= coded_ready;
+      radio_s <= coded_radio;
+      last_s <= coded_last;
+      enable_s <= radio_enable;
+    end
+  end
+
+  // Classify the sampled cycle
+  assign beat = valid_s & ready_s;
+  assign busy = valid_s | ~ready_s;
+  assign first_beat = beat & at_first;
+  assign limit_zero = (limit == 16'd0);
+
+  always_comb begin
+    for (int radio = 0; radio < 3; radio++) begin
+      opening[radio] = first_beat && (radio_s == 2'(radio)) && enable_s[radio];
+      closing[radio] = first_beat && started_code[radio][radio_s];
+    end
+  end
+
+  // Track symbol framing
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      at_first <= 1'b1;
+    end else if (beat) begin
+      at_first <= last_s;
+    end
+  end
+
+  // Note the other codes started since each opening
+  // Each radio keeps a bit for each of the three other codes, in code order. The second
+  // symbol of one other code ends the interval at its first beat, which is not counted.
+  always_comb begin
+    for (int radio = 0; radio < 3; radio++) begin
+      for (int code = 0; code < 4; code++) begin
+        if (code < radio) begin
+          starting[radio][code] = first_beat && (radio_s == 2'(code));
+          started_code[radio][code] = started[radio][code];
+        end else if (code > radio) begin
+          starting[radio][code - 1] = first_beat && (radio_s == 2'(code));
+          started_code[radio][code] = started[radio][code - 1];
+        end else begin
+          started_code[radio][code] = 1'b0;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      started <= '0;
+    end else begin
+      for (int radio = 0; radio < 3; radio++) begin
+        if (opening[radio]) begin
+          started[radio] <= 3'd0;
+        end else begin
+          started[radio] <= started[radio] | starting[radio];
+        end
+      end
+    end
+  end
+
+  // Count down each radio's interval
+  // The count loads with the limit at the first beat, which is itself the first busy cycle,
+  // and the overrun falls on the busy cycle that finds one left. Each count steps in two
+  // bytes, and the upper byte steps only when the lower byte is zero.
+  always_comb begin
+    for (int radio = 0; radio < 3; radio++) begin
+      overrun_now[radio] = 1'b0;
+      if (opening[radio]) begin
+        overrun_now[radio] = limit_zero;
+      end else if (enable_s[radio] && armed[radio] && busy && !closing[radio]) begin
+        overrun_now[radio] = (remaining_high[radio] == 8'd0) && (remaining_low[radio] == 8'd1);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      armed <= 3'd0;
+      remaining_low <= '0;
+      remaining_high <= '0;
+      overrun_seen <= 3'd0;
+    end else begin
+      overrun_seen <= overrun_now;
+      for (int radio = 0; radio < 3; radio++) begin
+        if (opening[radio]) begin
+          armed[radio] <= !limit_zero;
+          remaining_low[radio] <= limit[7:0];
+          remaining_high[radio] <= limit[15:8];
+        end else if (!enable_s[radio] || closing[radio]) begin
+          armed[radio] <= 1'b0;
+        end else if (armed[radio] && busy) begin
+          armed[radio] <= !overrun_now[radio];
+          remaining_low[radio] <= remaining_low[radio] - 8'd1;
+          if (remaining_low[radio] == 8'd0) begin
+            remaining_high[radio] <= remaining_high[radio] - 8'd1;
+          end
+        end
+      end
+    end
+  end
+
+  // Pass the overruns on one per cycle
+  // Radios can overrun in the same cycle, so the extra ones wait in a backlog. Every interval
+  // overruns once at most and at most one interval opens a cycle, so the backlog stays below four.
+  always_comb begin
+    seen_count = 2'd0;
+    for (int radio = 0; radio < 3; radio++) begin
+      seen_count = seen_count + 2'(overrun_seen[radio]);
+    end
+  end
+
+  assign backlog_sum = backlog + 3'(seen_count);
+  assign overrun = (backlog != 3'd0) || (overrun_seen != 3'd0);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      backlog <= 3'd0;
+    end else if (overrun) begin
+      backlog <= backlog_sum - 3'd1;
+    end
+  end
+
+endmodule
diff --git a/rtl/top/register_file.sv b/rtl/top/register_file.sv
index 317cee0..44dd18e 100644
--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -25,9 +25,11 @@ module register_file (
   input  logic [2:0]       radio_busy,
   input  logic             length_error,
   input  logic             dropped_symbol,
+  input  logic             overrun,
   input  logic [3:0]       partition_idle,
   output logic [2:0]       radio_enable,
   output logic [2:0][8:0]  radio_entries,
+  output logic [15:0]      overrun_limit,
   output logic             core_irq
 );
 
@@ -44,8 +46,8 @@ module register_file (
 
   // Register words answered here
   // ID never reaches the core, because the slave answers it on the fabric side.
-  localparam int READ_WORDS = 12;
-  localparam int READ_WORD [READ_WORDS] = '{1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 13, 14};
+  localparam int READ_WORDS = 14;
+  localparam int READ_WORD [READ_WORDS] = '{1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 13, 14, 7, 16};
 
   state_t state;
   logic request_c;
@@ -54,10 +56,14 @@ module register_file (
   logic partitions_busy;
   logic irq_status;
   logic irq_enable;
+  logic overrun_status;
+  logic overrun_enable;
   logic [15:0] length_errors;
   logic [15:0] dropped_symbols;
   logic        length_low_full;
   logic        dropped_low_full;
+  logic [15:0] overruns;
+  logic        overruns_low_full;
   logic [2:0][5:0] range_base;
   logic [2:0][5:0] range_limit;
   logic [31:0] read_value;
@@ -70,6 +76,8 @@ module register_file (
   logic write_irq_enable;
   logic write_clear_length;
   logic write_clear_dropped;
+  logic write_clear_overruns;
+  logic write_limit;
   logic [2:0] write_range;
   logic [2:0] write_entries;
   logic is_table;
@@ -81,6 +89,7 @@ module register_file (
   logic [10:0] word;
   logic clear_length_errors;
   logic clear_dropped_symbols;
+  logic clear_overruns;
 
   // Synchronize the request
   sync_bit u_request (
@@ -140,14 +149,16 @@ module register_file (
   always_comb begin
     word_value[0] = {29'd0, radio_enable};
     word_value[1] = {28'd0, partitions_busy, running};
-    word_value[2] = {31'd0, irq_status};
-    word_value[3] = {31'd0, irq_enable};
+    word_value[2] = {30'd0, overrun_status, irq_status};
+    word_value[3] = {30'd0, overrun_enable, irq_enable};
     word_value[4] = {16'd0, length_errors};
     word_value[5] = {16'd0, dropped_symbols};
     for (int radio = 0; radio < 3; radio++) begin
       word_value[6 + radio] = {18'd0, range_limit[radio], 2'd0, range_base[radio]};
       word_value[9 + radio] = {23'd0, radio_entries[radio]};
     end
+    word_value[12] = {16'd0, overruns};
+    word_value[13] = {16'd0, overrun_limit};
   end
 
   always_comb begin
@@ -175,6 +186,8 @@ module register_file (
       write_irq_enable <= 1'b0;
       write_clear_length <= 1'b0;
       write_clear_dropped <= 1'b0;
+      write_clear_overruns <= 1'b0;
+      write_limit <= 1'b0;
       write_range <= 3'd0;
       write_entries <= 3'd0;
     end else begin
@@ -210,6 +223,8 @@ module register_file (
           write_irq_enable <= write_allowed && (word == 11'h004);
           write_clear_length <= write_allowed && (word == 11'h005);
           write_clear_dropped <= write_allowed && (word == 11'h006);
+          write_clear_overruns <= write_allowed && (word == 11'h007);
+          write_limit <= write_allowed && (word == 11'h010);
           for (int radio = 0; radio < 3; radio++) begin
             write_range[radio] <= write_allowed && (word == 11'h008 + 11'(radio));
             write_entries[radio] <= write_allowed && (word == 11'h00C + 11'(radio));
@@ -294,22 +309,29 @@ module register_file (
       radio_enable <= 3'd0;
       irq_status <= 1'b0;
       irq_enable <= 1'b0;
+      overrun_status <= 1'b0;
+      overrun_enable <= 1'b0;
       length_errors <= 16'd0;
       dropped_symbols <= 16'd0;
+      overruns <= 16'd0;
       length_low_full <= 1'b0;
       dropped_low_full <= 1'b0;
+      overruns_low_full <= 1'b0;
+      overrun_limit <= 16'd13600;
       range_base <= '0;
       range_limit <= '0;
       radio_entries <= '0;
       core_irq <= 1'b0;
       clear_length_errors <= 1'b0;
       clear_dropped_symbols <= 1'b0;
+      clear_overruns <= 1'b0;
     end else begin
       // Count saturating, and clear one cycle after the write
       // Each count steps in two bytes, and the upper byte follows a flag that tells that the
       // lower byte is all ones, so no carry runs through sixteen bits.
       clear_length_errors <= 1'b0;
       clear_dropped_symbols <= 1'b0;
+      clear_overruns <= 1'b0;
       if (clear_length_errors) begin
         length_errors <= 16'd0;
         length_low_full <= 1'b0;
@@ -330,6 +352,16 @@ module register_file (
           dropped_symbols[15:8] <= dropped_symbols[15:8] + 8'd1;
         end
       end
+      if (clear_overruns) begin
+        overruns <= 16'd0;
+        overruns_low_full <= 1'b0;
+      end else if (overrun && !(overruns_low_full && overruns[15:8] == 8'hFF)) begin
+        overruns[7:0] <= overruns[7:0] + 8'd1;
+        overruns_low_full <= (overruns[7:0] == 8'hFE);
+        if (overruns_low_full) begin
+          overruns[15:8] <= overruns[15:8] + 8'd1;
+        end
+      end
 
       if (state == EXECUTE) begin
         if (write_control) begin
@@ -337,12 +369,18 @@ module register_file (
         end
         if (write_irq_status) begin
           irq_status <= irq_status & ~request_data[0];
+          overrun_status <= overrun_status & ~request_data[1];
         end
         if (write_irq_enable) begin
           irq_enable <= request_data[0];
+          overrun_enable <= request_data[1];
+        end
+        if (write_limit) begin
+          overrun_limit <= request_data[15:0];
         end
         clear_length_errors <= write_clear_length;
         clear_dropped_symbols <= write_clear_dropped;
+        clear_overruns <= write_clear_overruns;
         for (int radio = 0; radio < 3; radio++) begin
           if (write_range[radio]) begin
             range_base[radio] <= request_data[5:0];
@@ -354,12 +392,15 @@ module register_file (
         end
       end
 
-      // Let a new length error win over a clearing write
+      // Let a new event win over a clearing write
       if (length_error) begin
         irq_status <= 1'b1;
       end
+      if (overrun) begin
+        overrun_status <= 1'b1;
+      end
 
-      core_irq <= irq_status & irq_enable;
+      core_irq <= (irq_status & irq_enable) | (overrun_status & overrun_enable);
     end
   end
 
diff --git a/rtl/top/tone_mapper.sv b/rtl/top/tone_mapper.sv
index 4b9b6ff..2a17df6 100644
--- a/rtl/top/tone_mapper.sv
+++ b/rtl/top/tone_mapper.sv
@@ -63,6 +63,8 @@ module tone_mapper (
   logic [2:0]       scheduler_busy;
   logic             length_error;
   logic             dropped_symbol;
+  logic [15:0]      overrun_limit;
+  logic             overrun;
 
   logic [2:0]        table_request;
   logic [2:0][1:0]   table_select;
@@ -181,9 +183,11 @@ module tone_mapper (
     .radio_busy       (parser_busy | queue_holding | scheduler_busy),
     .length_error     (length_error),
     .dropped_symbol   (dropped_symbol),
+    .overrun          (overrun),
     .partition_idle   (status_idle),
     .radio_enable     (radio_enable),
     .radio_entries    (radio_entries),
+    .overrun_limit    (overrun_limit),
     .core_irq         (core_irq)
   );
 
@@ -261,6 +265,19 @@ module tone_mapper (
     .radio_holding    (queue_holding)
   );
 
+  // Symbol period monitor
+  overrun_monitor u_overrun_monitor (
+    .clk          (clk),
+    .rst_n        (core_rst_n),
+    .coded_valid  (coded_valid),
+    .coded_ready  (coded_ready),
+    .coded_radio  (coded_radio),
+    .coded_last   (coded_last),
+    .radio_enable (radio_enable),
+    .limit        (overrun_limit),
+    .overrun      (overrun)
+  );
+
   // Descriptors to the partitions
   pass_scheduler u_pass_scheduler (
     .clk              (clk),

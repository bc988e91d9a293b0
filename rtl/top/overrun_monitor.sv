// Symbol period overrun monitor

module overrun_monitor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        coded_valid,
  input  logic        coded_ready,
  input  logic [1:0]  coded_radio,
  input  logic        coded_last,
  input  logic [2:0]  radio_enable,
  input  logic [15:0] limit,

  output logic        overrun
);

  logic       valid_s;
  logic       ready_s;
  logic [1:0] radio_s;
  logic       last_s;
  logic [2:0] enable_s;
  logic       at_first;
  logic       beat;
  logic       busy;
  logic       first_beat;
  logic       limit_zero;
  logic [2:0] opening;
  logic [2:0] closing;
  logic [2:0][2:0] started;
  logic [2:0][2:0] starting;
  logic [2:0][3:0] started_code;
  logic [2:0] armed;
  logic [2:0][7:0] remaining_low;
  logic [2:0][7:0] remaining_high;
  logic [2:0] overrun_now;
  logic [2:0] overrun_seen;
  logic [2:0] backlog;
  logic [2:0] backlog_sum;
  logic [1:0] seen_count;

  // Register the ports
  // The enables are sampled with the port signals, so that the monitor sees each symbol's
  // enable exactly as the core held it in the cycle that took its first beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s <= 1'b0;
      ready_s <= 1'b0;
      radio_s <= 2'd0;
      last_s <= 1'b0;
      enable_s <= 3'd0;
    end else begin
      valid_s <= coded_valid;
      ready_s <= coded_ready;
      radio_s <= coded_radio;
      last_s <= coded_last;
      enable_s <= radio_enable;
    end
  end

  // Classify the sampled cycle
  assign beat = valid_s & ready_s;
  assign busy = valid_s | ~ready_s;
  assign first_beat = beat & at_first;
  assign limit_zero = (limit == 16'd0);

  always_comb begin
    for (int radio = 0; radio < 3; radio++) begin
      opening[radio] = first_beat && (radio_s == 2'(radio)) && enable_s[radio];
      closing[radio] = first_beat && started_code[radio][radio_s];
    end
  end

  // Track symbol framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_first <= 1'b1;
    end else if (beat) begin
      at_first <= last_s;
    end
  end

  // Note the other codes started since each opening
  // Each radio keeps a bit for each of the three other codes, in code order. The second
  // symbol of one other code ends the interval at its first beat, which is not counted.
  always_comb begin
    for (int radio = 0; radio < 3; radio++) begin
      for (int code = 0; code < 4; code++) begin
        if (code < radio) begin
          starting[radio][code] = first_beat && (radio_s == 2'(code));
          started_code[radio][code] = started[radio][code];
        end else if (code > radio) begin
          starting[radio][code - 1] = first_beat && (radio_s == 2'(code));
          started_code[radio][code] = started[radio][code - 1];
        end else begin
          started_code[radio][code] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
    end else begin
      for (int radio = 0; radio < 3; radio++) begin
        if (opening[radio]) begin
          started[radio] <= 3'd0;
        end else begin
          started[radio] <= started[radio] | starting[radio];
        end
      end
    end
  end

  // Count down each radio's interval
  // The count loads with the limit at the first beat, which is itself the first busy cycle,
  // and the overrun falls on the busy cycle that finds one left. Each count steps in two
  // bytes, and the upper byte steps only when the lower byte is zero.
  always_comb begin
    for (int radio = 0; radio < 3; radio++) begin
      overrun_now[radio] = 1'b0;
      if (opening[radio]) begin
        overrun_now[radio] = limit_zero;
      end else if (enable_s[radio] && armed[radio] && busy && !closing[radio]) begin
        overrun_now[radio] = (remaining_high[radio] == 8'd0) && (remaining_low[radio] == 8'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 3'd0;
      remaining_low <= '0;
      remaining_high <= '0;
      overrun_seen <= 3'd0;
    end else begin
      overrun_seen <= overrun_now;
      for (int radio = 0; radio < 3; radio++) begin
        if (opening[radio]) begin
          armed[radio] <= !limit_zero;
          remaining_low[radio] <= limit[7:0];
          remaining_high[radio] <= limit[15:8];
        end else if (!enable_s[radio] || closing[radio]) begin
          armed[radio] <= 1'b0;
        end else if (armed[radio] && busy) begin
          armed[radio] <= !overrun_now[radio];
          remaining_low[radio] <= remaining_low[radio] - 8'd1;
          if (remaining_low[radio] == 8'd0) begin
            remaining_high[radio] <= remaining_high[radio] - 8'd1;
          end
        end
      end
    end
  end

  // Pass the overruns on one per cycle
  // Radios can overrun in the same cycle, so the extra ones wait in a backlog. Every interval
  // overruns once at most and at most one interval opens a cycle, so the backlog stays below four.
  always_comb begin
    seen_count = 2'd0;
    for (int radio = 0; radio < 3; radio++) begin
      seen_count = seen_count + 2'(overrun_seen[radio]);
    end
  end

  assign backlog_sum = backlog + 3'(seen_count);
  assign overrun = (backlog != 3'd0) || (overrun_seen != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= 3'd0;
    end else if (overrun) begin
      backlog <= backlog_sum - 3'd1;
    end
  end

endmodule

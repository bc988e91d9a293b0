// Bit-to-tone mapper testbench
`timescale 1ns/1ps

module tone_mapper_tb;
  import tone_bench_pkg::*;

  // Run settings
  string test_name = "";
  string case_name = "";
  string case_root = "tests/cases";
  int    seed = 1;
  real   clk_period_ns = 1.0;
  real   hclk_period_ns = 2.5;
  real   reset_length_ns = 40.0;

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start hclk at a phase that is no multiple of the core period.
  initial begin
    #0.37;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // Design ports
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  wire  [35:0]  scan_out;

  logic [63:0]  coded_data = '0;
  logic [1:0]   coded_radio = '0;
  logic         coded_last = 1'b0;
  logic         coded_valid = 1'b0;
  wire          coded_ready;

  wire          precoder_valid;
  logic         precoder_ready = 1'b0;
  wire  [7:0]   precoder_lane_valid;
  wire  [95:0]  precoder_i;
  wire  [95:0]  precoder_q;
  wire  [95:0]  precoder_tone;
  wire  [23:0]  precoder_stream;
  wire  [1:0]   precoder_radio;
  wire          precoder_last;

  logic         ahb_hsel = 1'b0;
  logic [12:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = HTRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = HSIZE_WORD;
  logic [2:0]   ahb_hburst = HBURST_SINGLE;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          ahb_irq;

  tone_mapper dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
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
    .ahb_hburst          (ahb_hburst),
    .ahb_hprot           (ahb_hprot),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_irq             (ahb_irq)
  );

  // Cycle counters and progress
  longint cycle = 0;
  longint hcycle = 0;
  longint last_progress = 0;
  bit     judge = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  function automatic void note_progress();
    last_progress = cycle;
  endfunction

  task automatic stop_run(input string reason);
    $display("BENCH FAIL %s: %s (clk cycle %0d, %0t)", test_name, reason, cycle, $time);
    $error("%s", reason);
    $finish;
  endtask

  // Generate random numbers here, so that every simulator repeats a run
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  // AHB bus with a second slave beside the design
  localparam int AHB_IDS = 65536;

  int          request_kind    [AHB_IDS];
  logic [12:0] request_address [AHB_IDS];
  logic [31:0] request_data    [AHB_IDS];
  logic [2:0]  request_size    [AHB_IDS];
  logic [2:0]  request_burst   [AHB_IDS];
  int          request_resp    [AHB_IDS];
  logic [31:0] request_rdata   [AHB_IDS];
  bit          request_started [AHB_IDS];
  longint      request_end_cycle [AHB_IDS];

  int  request_next = 0;
  int  request_queue [$];
  int  address_id = -1;
  int  data_id = -1;
  bit  data_to_dut = 1'b0;
  bit  data_to_other = 1'b0;
  int  other_wait = 0;
  bit  bus_accept = 1'b1;
  bit  error_first = 1'b0;
  int  wait_cycles = 0;
  bit  junk_in_reset = 1'b0;
  int  hreset_cycles = 0;

  assign ahb_hready = data_to_dut ? ahb_hreadyout : !(data_to_other && other_wait > 0);

  function automatic void drive_address_phase();
    ahb_hburst = HBURST_SINGLE;
    ahb_hprot = 4'(random32());
    if (address_id < 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_haddr = 13'(random32());
      ahb_hwrite = 1'(random32());
      ahb_hsize = HSIZE_WORD;
      return;
    end
    request_started[address_id] = 1'b1;
    monitor_write_start(address_id);
    ahb_haddr = request_address[address_id];
    ahb_hsize = request_size[address_id];
    ahb_hburst = request_burst[address_id];
    ahb_hwrite = request_kind[address_id] == KIND_WRITE;
    case (request_kind[address_id])
      KIND_READ, KIND_WRITE: begin
        ahb_hsel = 1'b1;
        ahb_htrans = HTRANS_NONSEQ;
      end
      KIND_IDLE_SEL: begin
        ahb_hsel = 1'b1;
        ahb_htrans = HTRANS_IDLE;
      end
      KIND_BUSY: begin
        ahb_hsel = 1'b1;
        ahb_htrans = HTRANS_BUSY;
      end
      default: begin
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_NONSEQ;
        ahb_hwrite = 1'(random32());
      end
    endcase
  endfunction

  function automatic void complete_data_phase(input int resp);
    request_resp[data_id] = resp;
    request_rdata[data_id] = ahb_hrdata;
    request_end_cycle[data_id] = cycle;
    monitor_write_end(data_id, resp);
    note_progress();
  endfunction

  always @(negedge hclk) begin
    if (hresetn !== 1'b1) begin
      if (address_id >= 0) begin
        request_resp[address_id] = RESP_ABORTED;
        monitor_write_end(address_id, RESP_ABORTED);
      end
      if (data_id >= 0 && request_resp[data_id] == RESP_PENDING) begin
        request_resp[data_id] = RESP_ABORTED;
        monitor_write_end(data_id, RESP_ABORTED);
      end
      address_id = -1;
      data_id = -1;
      data_to_dut = 1'b0;
      data_to_other = 1'b0;
      other_wait = 0;
      error_first = 1'b0;
      bus_accept = 1'b1;
      wait_cycles = 0;
      drive_address_phase();

      // Drive writes into the slave while it is held in reset, which it must ignore.
      if (junk_in_reset) begin
        ahb_hsel = 1'b1;
        ahb_htrans = HTRANS_NONSEQ;
        ahb_hwrite = 1'b1;
        ahb_haddr = 1'(random32()) ? ADDR_CONTROL : ADDR_IRQ_ENABLE;
        ahb_hwdata = random32();
      end
    end else begin
      // Move the pipeline on after a transfer boundary
      if (bus_accept) begin
        data_id = address_id;
        data_to_dut = data_id >= 0 && request_kind[data_id] != KIND_OTHER;
        data_to_other = data_id >= 0 && request_kind[data_id] == KIND_OTHER;
        other_wait = data_to_other ? random_below(4) : 0;
        error_first = 1'b0;
        wait_cycles = 0;
        ahb_hwdata = (data_id >= 0 && request_kind[data_id] == KIND_WRITE) ? request_data[data_id] : random32();
        address_id = -1;
        if (request_queue.size() > 0)
          address_id = request_queue.pop_front();
        drive_address_phase();
      end else begin
        if (data_to_other && other_wait > 0)
          other_wait--;

        // An IDLE address phase may turn into a transfer while the bus waits.
        if (address_id < 0 && request_queue.size() > 0) begin
          address_id = request_queue.pop_front();
          drive_address_phase();
        end
      end

      // Check the response of the design
      if (data_to_dut && judge) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp}))
          stop_run("ahb_hreadyout or ahb_hresp unknown in a data phase");
        if (request_kind[data_id] == KIND_IDLE_SEL || request_kind[data_id] == KIND_BUSY) begin
          if (!ahb_hreadyout || ahb_hresp)
            stop_run("IDLE or BUSY transfer did not get a zero-wait OKAY");
          complete_data_phase(RESP_OKAY);
        end else if (ahb_hresp && !ahb_hreadyout) begin
          if (error_first)
            stop_run($sformatf("ERROR response to 0x%03h longer than two cycles", request_address[data_id]));
          error_first = 1'b1;
        end else if (ahb_hresp && ahb_hreadyout) begin
          if (!error_first)
            stop_run($sformatf("one-cycle ERROR response to 0x%03h", request_address[data_id]));
          complete_data_phase(RESP_ERROR);
        end else if (ahb_hreadyout) begin
          if (error_first)
            stop_run($sformatf("ERROR response to 0x%03h ended with OKAY", request_address[data_id]));
          complete_data_phase(RESP_OKAY);
        end else begin
          if (error_first)
            stop_run($sformatf("ERROR response to 0x%03h broken by a wait state", request_address[data_id]));
          wait_cycles++;
          if (wait_cycles > 4000)
            stop_run($sformatf("transfer to 0x%03h waits for ever", request_address[data_id]));
        end
      end else if (data_to_other && other_wait == 0) begin
        request_resp[data_id] = RESP_OKAY;
      end

      // Take the bus hready from the slave that owns the data phase, not from the net, which lags a step.
      if (data_to_dut)
        bus_accept = ahb_hreadyout === 1'b1;
      else
        bus_accept = !(data_to_other && other_wait > 0);
    end
  end

  // Overrun monitor model
  // It follows the definition from the port signals alone. A register write or read crosses
  // into the core at an unknown cycle between its address phase and its response, so every
  // outcome that such a window allows is kept, and only the allowed outcomes are accepted.
  typedef struct {
    int     count;
    int     limit_low;
    int     limit_high;
    bit     tentative;
    bit     pending;
    longint pending_cycle;
    bit     done;
    bit [3:0] started;
  } interval_t;

  interval_t monitor_intervals [3][$];
  longint    event_early [$];
  longint    event_late [$];
  bit        event_sure [$];
  bit        monitor_at_first = 1'b1;
  logic [2:0] monitor_control = '0;
  int        monitor_limit = LIMIT_RESET;
  int        monitor_epoch = 0;
  int        control_flight [$];
  int        limit_flight [$];
  int        clear_flight [$];
  int        status_flight [$];
  int        request_epoch [AHB_IDS];
  longint    request_start_cycle [AHB_IDS];
  longint    clear_start = 0;
  longint    clear_end = 0;
  longint    status_start = 0;
  longint    status_end = 0;
  int        settled_low = 0;
  int        settled_high = 0;
  bit        settled_sure = 1'b0;
  bit        settled_maybe = 1'b0;
  longint    monitor_events = 0;
  longint    monitor_sure_events = 0;
  bit        monitor_report = 1'b0;
  int        closed_count [3] = '{0, 0, 0};
  bit        closed_overran [3] = '{1'b0, 1'b0, 1'b0};

  function automatic void add_event(input longint early, input longint late, input bit sure);
    event_early.push_back(early);
    event_late.push_back(late);
    event_sure.push_back(sure);
    monitor_events++;
    if (sure)
      monitor_sure_events++;
  endfunction

  function automatic void monitor_reset();
    for (int radio = 0; radio < 3; radio++)
      monitor_intervals[radio].delete();
    event_early.delete();
    event_late.delete();
    event_sure.delete();
    control_flight.delete();
    limit_flight.delete();
    clear_flight.delete();
    status_flight.delete();
    monitor_at_first = 1'b1;
    monitor_control = '0;
    monitor_limit = LIMIT_RESET;
    monitor_epoch++;
    clear_start = cycle;
    clear_end = cycle;
    status_start = cycle;
    status_end = cycle;
    settled_low = 0;
    settled_high = 0;
    settled_sure = 1'b0;
    settled_maybe = 1'b0;
  endfunction

  // Enable values that the core may hold now: 1 sure, 0 never, 2 either
  function automatic int enable_state(input int radio);
    bit any_one;
    bit any_zero;
    any_one = monitor_control[radio];
    any_zero = !monitor_control[radio];
    foreach (control_flight[n]) begin
      any_one |= request_data[control_flight[n]][radio];
      any_zero |= !request_data[control_flight[n]][radio];
    end
    return any_one && any_zero ? 2 : int'(any_one);
  endfunction

  // Close an interval, leaving an overrun that may have happened as possible
  function automatic void close_interval(input interval_t interval);
    if (interval.pending && !interval.done)
      add_event(interval.pending_cycle, cycle, 1'b0);
  endfunction

  function automatic void close_radio(input int radio);
    foreach (monitor_intervals[radio][n])
      close_interval(monitor_intervals[radio][n]);
    monitor_intervals[radio].delete();
  endfunction

  // Count one busy cycle of an interval, which overruns once at most
  function automatic void count_interval(inout interval_t interval);
    interval.count++;
    if (interval.done)
      return;
    if (interval.count == interval.limit_low + 1) begin
      if (interval.limit_high == interval.limit_low) begin
        add_event(cycle, cycle, !interval.tentative);
        interval.done = 1'b1;
      end else begin
        interval.pending = 1'b1;
        interval.pending_cycle = cycle;
      end
    end else if (interval.pending && interval.count == interval.limit_high + 1) begin
      add_event(interval.pending_cycle, cycle, !interval.tentative);
      interval.done = 1'b1;
    end
  endfunction

  function automatic void open_interval(input int radio, input bit tentative);
    interval_t interval;
    interval.count = 0;
    interval.limit_low = monitor_limit;
    interval.limit_high = monitor_limit;
    foreach (limit_flight[n]) begin
      if (int'(request_data[limit_flight[n]][15:0]) < interval.limit_low)
        interval.limit_low = int'(request_data[limit_flight[n]][15:0]);
      if (int'(request_data[limit_flight[n]][15:0]) > interval.limit_high)
        interval.limit_high = int'(request_data[limit_flight[n]][15:0]);
    end
    interval.tentative = tentative;
    interval.pending = 1'b0;
    interval.pending_cycle = 0;
    interval.done = 1'b0;
    interval.started = '0;
    count_interval(interval);
    monitor_intervals[radio].push_back(interval);
  endfunction

  // Step the model over the clk edge that follows this falling edge
  function automatic void monitor_step(input logic valid, input logic ready, input logic [1:0] radio_code,
                                       input logic last, input logic reset_n);
    bit beat;
    bit busy;
    bit first;
    int state;
    interval_t interval;
    if (reset_n !== 1'b1) begin
      monitor_reset();
      return;
    end
    beat = valid === 1'b1 && ready === 1'b1;
    busy = !(ready === 1'b1 && valid !== 1'b1);
    first = beat && monitor_at_first;
    if (beat)
      monitor_at_first = last === 1'b1;
    for (int radio = 0; radio < 3; radio++) begin
      state = enable_state(radio);

      // End the intervals that meet a second symbol of another code, before this cycle counts
      if (first && int'(radio_code) != radio) begin
        for (int n = monitor_intervals[radio].size() - 1; n >= 0; n--) begin
          interval = monitor_intervals[radio][n];
          if (interval.started[radio_code]) begin
            close_interval(interval);
            monitor_intervals[radio].delete(n);
          end else begin
            interval.started[radio_code] = 1'b1;
            monitor_intervals[radio][n] = interval;
          end
        end
      end

      if (first && int'(radio_code) == radio && state == 1) begin
        if (monitor_intervals[radio].size() > 0) begin
          closed_count[radio] = monitor_intervals[radio][monitor_intervals[radio].size() - 1].count;
          closed_overran[radio] = monitor_intervals[radio][monitor_intervals[radio].size() - 1].done;
        end
        if (monitor_report)
          foreach (monitor_intervals[radio][n])
            if (monitor_intervals[radio][n].count > 2000)
              $display("[%0d] radio %0d interval closed after %0d busy cycles%s", cycle, radio,
                       monitor_intervals[radio][n].count, monitor_intervals[radio][n].done ? ", overran" : "");
        close_radio(radio);
        open_interval(radio, 1'b0);
      end else if (first && int'(radio_code) == radio && state == 2) begin
        foreach (monitor_intervals[radio][n]) begin
          interval = monitor_intervals[radio][n];
          interval.tentative = 1'b1;
          count_interval(interval);
          monitor_intervals[radio][n] = interval;
        end
        open_interval(radio, 1'b1);
      end else if (busy) begin
        foreach (monitor_intervals[radio][n]) begin
          interval = monitor_intervals[radio][n];
          count_interval(interval);
          monitor_intervals[radio][n] = interval;
        end
      end
    end

    // Fold old events into the settled counts while no clearing write is in flight
    if (event_early.size() > 32 && clear_flight.size() == 0 && status_flight.size() == 0) begin
      while (event_early.size() > 0 && event_late[0] + 2000 < cycle) begin
        if (event_sure[0] && event_early[0] > clear_end)
          settled_low++;
        if (event_late[0] + SHOW_CYCLES >= clear_start)
          settled_high++;
        if (event_sure[0] && event_early[0] >= status_end)
          settled_sure = 1'b1;
        if (event_late[0] + SHOW_CYCLES >= status_start)
          settled_maybe = 1'b1;
        void'(event_early.pop_front());
        void'(event_late.pop_front());
        void'(event_sure.pop_front());
      end
    end
  endfunction

  function automatic void drop_flight(inout int flight [$], input int id);
    foreach (flight[n])
      if (flight[n] == id) begin
        flight.delete(n);
        return;
      end
  endfunction

  // Note a write to a monitor register as its address phase starts
  function automatic void monitor_write_start(input int id);
    logic [12:0] address;
    interval_t interval;
    request_start_cycle[id] = cycle;
    request_epoch[id] = monitor_epoch;
    if (request_kind[id] != KIND_WRITE || request_size[id] != HSIZE_WORD)
      return;
    address = request_address[id];
    case (address)
      ADDR_CONTROL: begin
        for (int radio = 0; radio < 3; radio++)
          if (!request_data[id][radio])
            foreach (monitor_intervals[radio][n]) begin
              interval = monitor_intervals[radio][n];
              interval.tentative = 1'b1;
              monitor_intervals[radio][n] = interval;
            end
        control_flight.push_back(id);
      end
      ADDR_OVERRUN_LIMIT: limit_flight.push_back(id);
      ADDR_OVERRUNS: clear_flight.push_back(id);
      ADDR_IRQ_STATUS: if (request_data[id][1]) status_flight.push_back(id);
      default: ;
    endcase
  endfunction

  // Apply a write to a monitor register once its response is in
  function automatic void monitor_write_end(input int id, input int resp);
    bit performed;
    if (request_kind[id] != KIND_WRITE || request_size[id] != HSIZE_WORD)
      return;
    performed = resp == RESP_OKAY && request_epoch[id] == monitor_epoch;
    case (request_address[id])
      ADDR_CONTROL: begin
        drop_flight(control_flight, id);
        if (performed)
          monitor_control = request_data[id][2:0];
        for (int radio = 0; radio < 3; radio++)
          if (enable_state(radio) == 0)
            close_radio(radio);
      end
      ADDR_OVERRUN_LIMIT: begin
        drop_flight(limit_flight, id);
        if (performed)
          monitor_limit = int'(request_data[id][15:0]);
      end
      ADDR_OVERRUNS: begin
        drop_flight(clear_flight, id);
        if (performed) begin
          clear_start = request_start_cycle[id];
          clear_end = cycle;
          settled_low = 0;
          settled_high = 0;
        end
      end
      ADDR_IRQ_STATUS: begin
        drop_flight(status_flight, id);
        if (performed && request_data[id][1]) begin
          status_start = request_start_cycle[id];
          status_end = cycle;
          settled_sure = 1'b0;
          settled_maybe = 1'b0;
        end
      end
      default: ;
    endcase
  endfunction

  // Range of OVERRUNS that a read sampled between two cycles may return
  function automatic void overrun_range(input longint first, input longint final_cycle, output int low,
                                        output int high);
    low = settled_low;
    high = settled_high;
    foreach (event_early[n]) begin
      if (event_sure[n] && event_early[n] > clear_end && event_late[n] + SHOW_CYCLES < first)
        low++;
      if (event_late[n] + SHOW_CYCLES >= clear_start && event_early[n] <= final_cycle)
        high++;
    end
    low = low > COUNT_TOP ? COUNT_TOP : low;
    high = high > COUNT_TOP ? COUNT_TOP : high;
  endfunction

  // State of IRQ_STATUS[1] for a read sampled between two cycles: 1 set, 0 clear, 2 either
  function automatic int overrun_flag(input longint first, input longint final_cycle);
    bit sure;
    bit maybe;
    sure = settled_sure;
    maybe = settled_maybe;
    foreach (event_early[n]) begin
      if (event_sure[n] && event_early[n] >= status_end && event_late[n] + SHOW_CYCLES < first)
        sure = 1'b1;
      if (event_late[n] + SHOW_CYCLES >= status_start && event_early[n] <= final_cycle)
        maybe = 1'b1;
    end
    return sure ? 1 : maybe ? 2 : 0;
  endfunction

  // Coded-bit source
  logic [79:0] source_queue [$];
  logic [79:0] source_beat = '0;
  bit          source_have = 1'b0;
  int          source_gap = 0;
  bit          source_fire = 1'b0;
  longint      source_sent = 0;

  always @(negedge clk) begin
    if (source_fire) begin
      source_sent++;
      source_have = 1'b0;
      note_progress();
    end
    if (!source_have && source_queue.size() > 0) begin
      source_beat = source_queue.pop_front();
      source_have = 1'b1;
      source_gap = int'(source_beat[79:72]);
    end
    if (source_have && source_gap == 0) begin
      coded_valid = 1'b1;
      coded_data = source_beat[63:0];
      coded_radio = source_beat[65:64];
      coded_last = source_beat[66];
    end else begin
      coded_valid = 1'b0;
      coded_data = {random32(), random32()};
      coded_radio = 2'(random32());
      coded_last = 1'(random32());
      if (source_have)
        source_gap--;
    end
    if (judge && rst_n === 1'b1 && $isunknown(coded_ready))
      stop_run("coded_ready unknown");
    source_fire = coded_valid && coded_ready === 1'b1;
    monitor_step(coded_valid, coded_ready, coded_radio, coded_last, rst_n);
  end

  // Precoder sink
  logic [335:0] precoder_beat;

  always_comb begin
    precoder_beat = '0;
    precoder_beat[7:0] = precoder_lane_valid;
    precoder_beat[9:8] = precoder_radio;
    precoder_beat[10] = precoder_last;
    for (int lane = 0; lane < 8; lane++) begin
      precoder_beat[16 + 40 * lane +: 12] = precoder_i[12 * lane +: 12];
      precoder_beat[28 + 40 * lane +: 12] = precoder_q[12 * lane +: 12];
      precoder_beat[40 + 40 * lane +: 12] = precoder_tone[12 * lane +: 12];
      precoder_beat[52 + 40 * lane +: 3] = precoder_stream[3 * lane +: 3];
    end
  end

  logic [335:0] expect_file [EXPECT_LINES];
  int           expect_queue [$];
  logic [335:0] expect_value [$];
  bit           expect_full [$];
  int           expect_tag [$];
  string        expect_case [$];
  longint       sink_count = 0;
  longint       sink_discarded = 0;
  bit           sink_discard = 1'b0;
  int           ready_percent = 100;
  int           stall_left = 0;
  int           stall_period = 0;
  int           stall_phase = 0;
  bit           hold_pending = 1'b0;
  logic [335:0] hold_beat = '0;
  longint       pass_end_cycles [$];

  // Tagged symbols, whose output times are kept. Tag 0 is not tracked.
  localparam int TAGS = 256;
  localparam int OUTCOME_PENDING = 0;
  localparam int OUTCOME_MAPPED = 1;
  localparam int OUTCOME_DROPPED = 2;

  int     tag_next = 1;
  bit     tag_optional [TAGS];
  int     tag_outcome [TAGS];
  longint tag_first_beat [TAGS];
  int     tag_beats [TAGS];
  longint tag_first_cycle [TAGS];
  longint tag_end_cycle [TAGS];
  longint tag_fall_cycle [TAGS];
  longint tag_take_start [TAGS];
  longint tag_take_end [TAGS];

  function automatic void forget_expected();
    expect_queue.delete();
    expect_value.delete();
    expect_full.delete();
    expect_tag.delete();
    expect_case.delete();
  endfunction

  function automatic void pop_expected();
    void'(expect_queue.pop_front());
    void'(expect_value.pop_front());
    void'(expect_full.pop_front());
    void'(expect_tag.pop_front());
    void'(expect_case.pop_front());
  endfunction

  // Take an optional symbol off the head of the expectations, because the block dropped it
  function automatic void skip_optional(input int tag);
    while (expect_tag.size() > 0 && expect_tag[0] == tag)
      pop_expected();
    tag_outcome[tag] = OUTCOME_DROPPED;
    $display("[%0d] optional symbol (tag %0d) was dropped", cycle, tag);
  endfunction

  function automatic string beat_difference(input logic [335:0] got, input logic [335:0] want,
                                            input logic [335:0] mask);
    string text;
    text = $sformatf("lane_valid %02h/%02h radio %0d/%0d last %0d/%0d", got[7:0], want[7:0],
                     got[9:8], want[9:8], got[10], want[10]);
    for (int lane = 0; lane < 8; lane++) begin
      if ((got[16 + 40 * lane +: 40] & mask[16 + 40 * lane +: 40]) !==
          (want[16 + 40 * lane +: 40] & mask[16 + 40 * lane +: 40]))
        text = {text, $sformatf("; lane %0d i %0d/%0d q %0d/%0d tone %0d/%0d stream %0d/%0d", lane,
                                $signed(got[16 + 40 * lane +: 12]), $signed(want[16 + 40 * lane +: 12]),
                                $signed(got[28 + 40 * lane +: 12]), $signed(want[28 + 40 * lane +: 12]),
                                got[40 + 40 * lane +: 12], want[40 + 40 * lane +: 12],
                                got[52 + 40 * lane +: 3], want[52 + 40 * lane +: 3])};
    end
    return text;
  endfunction

  task automatic take_beat();
    int index;
    bit full;
    int tag;
    string from;
    logic [335:0] want;
    logic [335:0] mask;
    note_progress();
    if (sink_discard) begin
      sink_discarded++;
      return;
    end
    while (expect_tag.size() > 0 && tag_optional[expect_tag[0]] && tag_outcome[expect_tag[0]] == OUTCOME_PENDING
           && precoder_radio != expect_value[0][9:8])
      skip_optional(expect_tag[0]);
    if (expect_queue.size() == 0)
      stop_run($sformatf("unexpected precoder beat after %0d beats: %s", sink_count,
                     beat_difference(precoder_beat, '0, '1)));
    index = expect_queue[0];
    full = expect_full[0];
    tag = expect_tag[0];
    want = expect_value[0];
    from = expect_case[0];
    pop_expected();
    mask = full ? '1 : shape_mask();
    if ((precoder_beat & mask) !== (want & mask))
      stop_run($sformatf("precoder beat %0d (line %0d of %s/expect.hex) differs, got/expected: %s",
                     sink_count, index + 1, from, beat_difference(precoder_beat, want, mask)));
    if (tag != 0) begin
      if (tag_outcome[tag] == OUTCOME_PENDING) begin
        tag_outcome[tag] = OUTCOME_MAPPED;
        tag_first_cycle[tag] = cycle;
      end
      tag_end_cycle[tag] = cycle;
    end
    sink_count++;
    if (precoder_last)
      pass_end_cycles.push_back(cycle);
  endtask

  always @(negedge clk) begin
    // Choose precoder_ready for the next edge
    if (stall_period > 0) begin
      precoder_ready = stall_phase == 0;
      stall_phase = (stall_phase + 1) % stall_period;
    end else if (ready_percent >= 100) begin
      precoder_ready = 1'b1;
    end else if (stall_left > 0) begin
      precoder_ready = 1'b0;
      stall_left--;
    end else begin
      precoder_ready = random_below(100) < ready_percent;
      if (random_below(150) == 0)
        stall_left = 20 + random_below(300);
    end

    if (judge) begin
      if (rst_n !== 1'b1) begin
        hold_pending = 1'b0;
      end else begin
        if ($isunknown(precoder_valid))
          stop_run("precoder_valid unknown");
        if (hold_pending && (precoder_valid !== 1'b1 || precoder_beat !== hold_beat))
          stop_run($sformatf("precoder beat changed while precoder_ready was low: %s",
                         beat_difference(precoder_beat, hold_beat, '1)));
        hold_pending = precoder_valid && !precoder_ready;
        hold_beat = precoder_beat;
        if (precoder_valid && precoder_ready)
          take_beat();
      end
    end
  end

  // Ports must take nothing while their logic is in reset
  int core_reset_cycles = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      core_reset_cycles <= core_reset_cycles + 1;
    else
      core_reset_cycles <= 0;
  end

  always @(posedge hclk) begin
    if (hresetn !== 1'b1)
      hreset_cycles <= hreset_cycles + 1;
    else
      hreset_cycles <= 0;
  end

  always @(negedge clk) begin
    if (core_reset_cycles >= 6) begin
      if (coded_ready !== 1'b0)
        stop_run("coded_ready not low during core reset");
      if (precoder_valid !== 1'b0)
        stop_run("precoder_valid not low during core reset");
    end
  end

  always @(negedge hclk) begin
    if (hreset_cycles >= 6 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      stop_run("ahb_hreadyout not high or ahb_hresp not low during fabric reset");
  end

  // Watchdog
  bit busy = 1'b0;

  always @(posedge clk) begin
    busy = expect_queue.size() > 0 || source_queue.size() > 0 || source_have || request_queue.size() > 0
           || address_id >= 0 || data_id >= 0 && request_resp[data_id] == RESP_PENDING;
    if (!busy)
      last_progress = cycle;
    else if (cycle - last_progress > 50000)
      stop_run($sformatf("watchdog: no progress for 50000 cycles, %0d beats awaited, %0d beats to send",
                     expect_queue.size(), source_queue.size()));
  end

  initial begin
    #20ms;
    stop_run("run exceeded 20 ms of simulated time");
  end

  // Partition alone
  // The top leaves status_idle unread, so every run also drives one more partition from its own ports,
  // beside the design. Its clock stops once the check is done, to keep the runs short.
  logic         alone_running = 1'b1;
  logic         alone_done = 1'b0;
  logic         alone_rst_n = 1'b0;
  logic         alone_job_valid = 1'b0;
  logic         alone_job_last = 1'b0;
  logic         alone_job_buffer = 1'b0;
  logic         alone_point_ready = 1'b0;
  wire          alone_clk = clk & alone_running;
  wire  [7:0]   alone_scan_out;
  wire          alone_job_ready;
  wire          alone_point_valid;
  wire  [1:0]   alone_point_lane_valid;
  wire  [23:0]  alone_point_i;
  wire  [23:0]  alone_point_q;
  wire  [23:0]  alone_point_tone;
  wire          alone_point_last;
  wire  [1:0]   alone_status_released;
  wire          alone_status_idle;

  tone_partition partition_alone (
    .clk              (alone_clk),
    .rst_n            (alone_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (alone_scan_out),
    .store_valid      (2'b00),
    .store_addr       (20'd0),
    .store_data       (128'd0),
    .job_valid        (alone_job_valid),
    .job_ready        (alone_job_ready),
    .job_last         (alone_job_last),
    .job_buffer       (alone_job_buffer),
    .job_active       (1'b0),
    .job_ru           (3'd0),
    .job_coding       (1'b0),
    .job_modulation   (3'd0),
    .job_iss          (3'd0),
    .job_offset       (10'd0),
    .job_tone_base    (12'd0),
    .point_valid      (alone_point_valid),
    .point_ready      (alone_point_ready),
    .point_lane_valid (alone_point_lane_valid),
    .point_i          (alone_point_i),
    .point_q          (alone_point_q),
    .point_tone       (alone_point_tone),
    .point_last       (alone_point_last),
    .status_released  (alone_status_released),
    .status_idle      (alone_status_idle)
  );

  int alone_entries = 0;
  int alone_lasts = 0;
  int alone_releases [2] = '{0, 0};

  // Count the entries and release pulses
  always @(negedge alone_clk) begin
    if (alone_rst_n === 1'b1) begin
      if (alone_point_valid === 1'b1 && alone_point_ready === 1'b1) begin
        alone_entries++;
        if (alone_point_lane_valid !== 2'b00 || alone_point_i !== '0 || alone_point_q !== '0
            || alone_point_tone !== '0)
          stop_run("partition alone: an entry of an inactive descriptor carries a tone");
        alone_lasts += int'(alone_point_last);
      end
      for (int buffer = 0; buffer < 2; buffer++)
        alone_releases[buffer] += int'(alone_status_released[buffer]);
    end
  end

  initial begin
    int guard;

    repeat (40) @(negedge clk);
    alone_rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // Check the idle state after reset
    $display("[%0d] partition alone: idle after reset", cycle);
    if (alone_status_idle !== 1'b1 || alone_point_valid !== 1'b0 || alone_status_released !== 2'b00)
      stop_run("partition alone: status_idle low, or an output active, after reset");

    // Offer an inactive RU26 descriptor on buffer 1 and hold point_ready low
    alone_job_valid = 1'b1;
    alone_job_last = 1'b1;
    alone_job_buffer = 1'b1;
    guard = 0;
    while (alone_job_ready !== 1'b1) begin
      @(negedge clk);
      guard++;
      if (guard > 100)
        stop_run("partition alone: job_ready never rose");
    end
    @(negedge clk);
    alone_job_valid = 1'b0;
    repeat (40) @(negedge clk);
    $display("[%0d] partition alone: entries held by point_ready", cycle);
    if (alone_status_idle !== 1'b0)
      stop_run("partition alone: status_idle high while entries wait");

    // Drain the entries
    alone_point_ready = 1'b1;
    repeat (40) @(negedge clk);
    $display("[%0d] partition alone: %0d entries, %0d last, releases %0d and %0d", cycle, alone_entries,
             alone_lasts, alone_releases[0], alone_releases[1]);
    if (alone_entries != 12 || alone_lasts != 1)
      stop_run("partition alone: an RU26 descriptor must give 12 entries and one last");
    if (alone_releases[0] != 0 || alone_releases[1] != 1)
      stop_run("partition alone: buffer 1 must be released once, in one cycle, and buffer 0 never");
    if (alone_status_idle !== 1'b1)
      stop_run("partition alone: status_idle low after the entries drained");
    alone_done = 1'b1;
    @(negedge clk);
    alone_running = 1'b0;
  end

  // Register and table shadow
  logic [31:0] shadow_control;
  logic [31:0] shadow_irq_enable;
  logic [31:0] shadow_irq_status;
  logic [31:0] shadow_length_errors;
  logic [31:0] shadow_dropped;
  logic [31:0] shadow_limit;
  logic [31:0] shadow_range [3];
  logic [31:0] shadow_entries [3];
  logic [31:0] shadow_ru [3][256];
  bit          shadow_ru_known [3][256];
  logic [31:0] shadow_user [64];
  bit          shadow_user_known [64];

  // Vector files
  logic [63:0] ahb_file [AHB_LINES];
  logic [79:0] beat_file [BEAT_LINES];
  int ahb_count = 0;
  int beat_count = 0;
  int expect_count = 0;

  int symbol_count = 0;
  int symbol_first [MAX_SYMBOLS];
  int symbol_beats [MAX_SYMBOLS];
  int symbol_radio [MAX_SYMBOLS];
  int symbol_passes [MAX_SYMBOLS];
  int symbol_expect_first [MAX_SYMBOLS];
  int symbol_expect_beats [MAX_SYMBOLS];
  bit symbol_length_error [MAX_SYMBOLS];
  bit symbol_dropped [MAX_SYMBOLS];
  logic [2:0] radios_present = '0;

  // Traffic
  localparam int COMPARE_NONE = 0;
  localparam int COMPARE_FULL = 1;
  localparam int COMPARE_SHAPE = 2;

  localparam int STATUS_LEAD = 32;

  localparam int C_NONE = 0;
  localparam int C_MAPPED = 1;
  localparam int C_DROPPED = 2;

  // Keep the test steps in a class, so that Verilator compiles each once instead of inlining it at every call.
  class bench_steps;

    task fail(input string reason);
      stop_run(reason);
    endtask

    function int ahb_post(input int kind, input logic [12:0] address, input logic [31:0] data,
                          input logic [2:0] size, input logic [2:0] burst);
      int id;
      id = request_next;
      request_next = (request_next + 1) % AHB_IDS;
      request_kind[id] = kind;
      request_address[id] = address;
      request_data[id] = data;
      request_size[id] = size;
      request_burst[id] = burst;
      request_resp[id] = RESP_PENDING;
      request_rdata[id] = '0;
      request_started[id] = 1'b0;
      request_queue.push_back(id);
      return id;
    endfunction

    function int post_read(input logic [12:0] address);
      return ahb_post(KIND_READ, address, '0, HSIZE_WORD, HBURST_SINGLE);
    endfunction

    function int post_write(input logic [12:0] address, input logic [31:0] data);
      return ahb_post(KIND_WRITE, address, data, HSIZE_WORD, HBURST_SINGLE);
    endfunction

    task ahb_wait(input int id);
      int guard;
      guard = 0;
      while (request_resp[id] == RESP_PENDING) begin
        @(negedge hclk);
        guard++;
        if (guard > 20000)
          fail($sformatf("AHB transfer at 0x%03h never completed", request_address[id]));
      end
    endtask

    function void source_abort();
      source_queue.delete();
      source_have = 1'b0;
      source_fire = 1'b0;
      coded_valid = 1'b0;
    endfunction

    function longint source_target();
      return source_sent + source_queue.size() + (source_have ? 1 : 0);
    endfunction

    task wait_source(input longint target);
      longint start;
      start = cycle;
      while (source_sent < target) begin
        @(negedge clk);
        if (cycle - start > 400000)
          fail("coded-bit source stalled");
      end
    endtask

    function void reset_core_shadow();
      shadow_control = '0;
      shadow_irq_enable = '0;
      shadow_irq_status = '0;
      shadow_length_errors = '0;
      shadow_dropped = '0;
      shadow_limit = LIMIT_RESET;
      for (int radio = 0; radio < 3; radio++) begin
        shadow_range[radio] = '0;
        shadow_entries[radio] = '0;
      end
    endfunction

    function void forget_tables();
      for (int radio = 0; radio < 3; radio++)
        for (int entry = 0; entry < 256; entry++)
          shadow_ru_known[radio][entry] = 1'b0;
      for (int entry = 0; entry < 64; entry++)
        shadow_user_known[entry] = 1'b0;
    endfunction

    function logic [12:0] ru_address(input int radio, input int entry);
      return ADDR_RU_TABLE + 13'(radio * 1024 + entry * 4);
    endfunction

    function logic [12:0] user_address(input int entry);
      return ADDR_USER_TABLE + 13'(entry * 4);
    endfunction

    function void apply_write(input logic [12:0] address, input logic [31:0] data);
      if (is_ru_table(address)) begin
        shadow_ru[(address - ADDR_RU_TABLE) >> 10][address[9:2]] = data;
        shadow_ru_known[(address - ADDR_RU_TABLE) >> 10][address[9:2]] = 1'b1;
      end else if (is_user_table(address)) begin
        shadow_user[address[7:2]] = data & 32'h0FFF_FFFF;
        shadow_user_known[address[7:2]] = 1'b1;
      end else begin
        case (address)
          ADDR_CONTROL: shadow_control = data & 32'h7;
          ADDR_IRQ_STATUS: shadow_irq_status = shadow_irq_status & ~(data & 32'h1);
          ADDR_IRQ_ENABLE: shadow_irq_enable = data & 32'h3;
          ADDR_OVERRUN_LIMIT: shadow_limit = data & 32'hFFFF;
          ADDR_LENGTH_ERRORS: shadow_length_errors = '0;
          ADDR_DROPPED_SYMBOLS: shadow_dropped = '0;
          13'h020, 13'h024, 13'h028: shadow_range[(address - ADDR_USER_RANGE) >> 2] = data & 32'h3F3F;
          13'h030, 13'h034, 13'h038: shadow_entries[(address - ADDR_ENTRIES) >> 2] = data[8] ? 32'd256 : data & 32'h1FF;
          default: ;
        endcase
      end
    endfunction

    // Expected response to a word write
    function int write_rule(input logic [12:0] address, input logic [2:0] running);
      int owner;
      if (!is_mapped(address))
        return RESP_ERROR;
      if (address == ADDR_ID || address == ADDR_STATUS)
        return RESP_ANY;
      if (address >= 13'h020 && address <= 13'h028)
        return running == 3'b000 ? RESP_OKAY : RESP_ERROR;
      if (address >= 13'h030 && address <= 13'h038)
        return running[(address - ADDR_ENTRIES) >> 2] ? RESP_ERROR : RESP_OKAY;
      if (is_ru_table(address))
        return running[(address - ADDR_RU_TABLE) >> 10] ? RESP_ERROR : RESP_OKAY;
      if (is_user_table(address)) begin
        owner = user_owner(int'(address[7:2]), shadow_range[0], shadow_range[1], shadow_range[2]);
        return (owner < 3 && running[owner]) ? RESP_ERROR : RESP_OKAY;
      end
      return RESP_OKAY;
    endfunction

    function string resp_name(input int resp);
      case (resp)
        RESP_OKAY: return "OKAY";
        RESP_ERROR: return "ERROR";
        RESP_ABORTED: return "aborted";
        RESP_PENDING: return "pending";
        default: return "any";
      endcase
    endfunction

    task check_resp(input int id, input int expected);
      if (expected != RESP_ANY && request_resp[id] != expected)
        fail($sformatf("%s of 0x%03h got %s, expected %s", request_kind[id] == KIND_WRITE ? "write" : "read",
                       request_address[id], resp_name(request_resp[id]), resp_name(expected)));
    endtask

    task reg_write(input logic [12:0] address, input logic [31:0] data, input int expected);
      int id;
      id = post_write(address, data);
      ahb_wait(id);
      check_resp(id, expected);
      if (request_resp[id] == RESP_OKAY)
        apply_write(address, data);
    endtask

    task reg_read(input logic [12:0] address, input int expected, output logic [31:0] value);
      int id;
      id = post_read(address);
      ahb_wait(id);
      check_resp(id, expected);
      value = request_rdata[id];
    endtask

    // IRQ_STATUS[0] and the other registers come from the shadow, IRQ_STATUS[1] and OVERRUNS from the model
    task reg_check(input logic [12:0] address, input logic [31:0] expected);
      logic [31:0] value;
      int id;
      int low;
      int high;
      int flag;
      id = post_read(address);
      ahb_wait(id);
      check_resp(id, RESP_OKAY);
      value = request_rdata[id];
      if (address == ADDR_OVERRUNS) begin
        overrun_range(request_start_cycle[id], request_end_cycle[id], low, high);
        if ($isunknown(value) || value[31:16] != '0 || int'(value) < low || int'(value) > high)
          fail($sformatf("OVERRUNS read %08h, the monitor's definition allows %0d to %0d", value, low, high));
      end else if (address == ADDR_IRQ_STATUS) begin
        flag = overrun_flag(request_start_cycle[id], request_end_cycle[id]);
        if ($isunknown(value) || value[31:2] != '0 || value[0] !== expected[0] || (flag != 2 && value[1] !== 1'(flag)))
          fail($sformatf("IRQ_STATUS read %08h, expected length error bit %0d and overrun bit %s", value,
                         expected[0], flag == 2 ? "0 or 1" : flag == 1 ? "1" : "0"));
      end else if (value !== expected) begin
        fail($sformatf("read of 0x%03h gave %08h, expected %08h", address, value, expected));
      end
    endtask

    // Compare every register with the shadow
    task check_registers();
      reg_check(ADDR_ID, ID_VALUE);
      reg_check(ADDR_CONTROL, shadow_control);
      reg_check(ADDR_IRQ_STATUS, shadow_irq_status);
      reg_check(ADDR_IRQ_ENABLE, shadow_irq_enable);
      reg_check(ADDR_LENGTH_ERRORS, shadow_length_errors);
      reg_check(ADDR_DROPPED_SYMBOLS, shadow_dropped);
      reg_check(ADDR_OVERRUNS, '0);
      reg_check(ADDR_OVERRUN_LIMIT, shadow_limit);
      for (int radio = 0; radio < 3; radio++) begin
        reg_check(ADDR_USER_RANGE + 13'(4 * radio), shadow_range[radio]);
        reg_check(ADDR_ENTRIES + 13'(4 * radio), shadow_entries[radio]);
      end
    endtask

    task check_tables();
      int ids [$];
      logic [12:0] address;
      logic [31:0] want;
      for (int radio = 0; radio < 3; radio++)
        for (int entry = 0; entry < 256; entry++)
          if (shadow_ru_known[radio][entry])
            ids.push_back(post_read(ru_address(radio, entry)));
      for (int entry = 0; entry < 64; entry++)
        if (shadow_user_known[entry])
          ids.push_back(post_read(user_address(entry)));
      foreach (ids[n]) begin
        ahb_wait(ids[n]);
        check_resp(ids[n], RESP_OKAY);
        address = request_address[ids[n]];
        want = is_user_table(address) ? shadow_user[address[7:2]] : shadow_ru[(address - ADDR_RU_TABLE) >> 10][address[9:2]];
        if (request_rdata[ids[n]] !== want)
          fail($sformatf("table read of 0x%03h gave %08h, expected %08h", address, request_rdata[ids[n]], want));
      end
      $display("[%0d] %0d table entries read back", cycle, ids.size());
    endtask

    // Wait until STATUS shows the given radios
    task wait_status(input logic [2:0] running);
      logic [31:0] value;
      for (int poll = 0; poll < 400; poll++) begin
        reg_read(ADDR_STATUS, RESP_OKAY, value);
        if (value[2:0] == running && value[31:3] == '0)
          return;
        repeat (20) @(posedge hclk);
      end
      fail($sformatf("STATUS stays at %08h, expected %0h", value, running));
    endtask

    // Resets
    task hold_resets(input bit core, input bit fabric);
      if (core)
        rst_n = 1'b0;
      if (fabric)
        hresetn = 1'b0;
      #(reset_length_ns);
      if (fabric)
        junk_in_reset = 1'b0;
    endtask

    // Hold the resets for their minimum length and release them on clock edges
    task pulse_resets(input bit core, input bit fabric, input bit junk);
      if (core)
        rst_n = 1'b0;
      if (fabric) begin
        hresetn = 1'b0;
        junk_in_reset = junk;
      end
      hold_resets(core, fabric);
      fork
        if (core)
          release_core();
        if (fabric)
          release_fabric();
      join
    endtask

    task release_core();
      @(posedge clk);
      #0.1;
      rst_n = 1'b1;
    endtask

    task release_fabric();
      @(posedge hclk);
      #0.1;
      hresetn = 1'b1;
    endtask

    task settle();
      repeat (12) @(posedge hclk);
    endtask

    task require_file(input string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0)
        fail($sformatf("cannot read %s", path));
      $fclose(handle);
    endtask

    task load_case(input string name);
      string folder;
      case_name = name;
      folder = {case_root, "/", name};
      require_file({folder, "/ahb.hex"});
      require_file({folder, "/beats.hex"});
      require_file({folder, "/expect.hex"});
      for (int line = 0; line < AHB_LINES; line++)
        ahb_file[line] = AHB_END;
      for (int line = 0; line < BEAT_LINES; line++)
        beat_file[line] = BEAT_END;
      for (int line = 0; line < EXPECT_LINES; line++)
        expect_file[line] = EXPECT_END;
      $readmemh({folder, "/ahb.hex"}, ahb_file);
      $readmemh({folder, "/beats.hex"}, beat_file);
      $readmemh({folder, "/expect.hex"}, expect_file);
      ahb_count = 0;
      while (ahb_count < AHB_LINES && ahb_file[ahb_count] !== AHB_END)
        ahb_count++;
      beat_count = 0;
      while (beat_count < BEAT_LINES && beat_file[beat_count] !== BEAT_END)
        beat_count++;
      expect_count = 0;
      while (expect_count < EXPECT_LINES && expect_file[expect_count] !== EXPECT_END)
        expect_count++;
      if (ahb_count == AHB_LINES || beat_count == BEAT_LINES || expect_count == EXPECT_LINES)
        fail($sformatf("case %s has no terminator line or is too long", name));
      $display("[%0d] case %s: %0d register writes, %0d beats, %0d precoder beats", cycle, name,
               ahb_count, beat_count, expect_count);
    endtask

    // Write the configuration of the case, back to back, expecting OKAY throughout
    task load_config(input bit tables);
      int ids [$];
      logic [12:0] address;
      for (int line = 0; line < ahb_count; line++) begin
        address = ahb_file[line][44:32];
        if (ahb_file[line][63:45] != '0)
          fail($sformatf("ahb.hex line %0d: address %08h outside the block", line + 1, ahb_file[line][63:32]));
        if (tables || !(is_ru_table(address) || is_user_table(address)))
          ids.push_back(post_write(address, ahb_file[line][31:0]));
      end
      foreach (ids[n]) begin
        ahb_wait(ids[n]);
        check_resp(ids[n], RESP_OKAY);
        apply_write(request_address[ids[n]], request_data[ids[n]]);
      end
      $display("[%0d] configuration written: CONTROL %0h, ENTRIES %0d %0d %0d", cycle, shadow_control,
               shadow_entries[0], shadow_entries[1], shadow_entries[2]);
    endtask

    // Beats a radio's symbol needs, and precoder beats of one of its passes
    function int radio_symbol_beats(input int radio);
      int total;
      total = 0;
      for (int entry = 0; entry < int'(shadow_entries[radio]); entry++)
        total += entry_beats(shadow_ru[radio][entry], shadow_user[shadow_ru[radio][entry][20:15]][27:0]);
      return total;
    endfunction

    function int radio_pass_beats(input int radio);
      int total;
      total = 0;
      for (int entry = 0; entry < int'(shadow_entries[radio]); entry++)
        if (entry == 0 || shadow_ru[radio][entry][21])
          total += steps_per_ru(shadow_ru[radio][entry][2:0]);
      return total;
    endfunction

    // Split the case into symbols and match each with its passes in expect.hex
    task segment_case();
      int beat;
      int line;
      int radio;
      int lasts;
      int pass_beats;
      symbol_count = 0;
      radios_present = '0;
      beat = 0;
      line = 0;
      while (beat < beat_count) begin
        if (symbol_count == MAX_SYMBOLS)
          fail("too many symbols in the case");
        radio = int'(beat_file[beat][65:64]);
        symbol_first[symbol_count] = beat;
        while (beat < beat_count && !beat_file[beat][66])
          beat++;
        if (beat == beat_count)
          fail("beats.hex ends inside a symbol");
        beat++;
        symbol_beats[symbol_count] = beat - symbol_first[symbol_count];
        symbol_radio[symbol_count] = radio;
        symbol_dropped[symbol_count] = radio == 3 || !shadow_control[radio];
        symbol_length_error[symbol_count] = 1'b0;
        symbol_passes[symbol_count] = 0;
        if (!symbol_dropped[symbol_count]) begin
          symbol_length_error[symbol_count] = shadow_entries[radio] == 0
                                              || symbol_beats[symbol_count] != radio_symbol_beats(radio);
          if (shadow_entries[radio] != 0)
            symbol_passes[symbol_count] = radio == 0 ? 2 : 1;
        end
        symbol_expect_first[symbol_count] = line;
        lasts = 0;
        pass_beats = 0;
        while (lasts < symbol_passes[symbol_count]) begin
          if (line >= expect_count)
            fail($sformatf("expect.hex ends before the passes of symbol %0d", symbol_count));
          if (int'(expect_file[line][9:8]) != radio)
            fail($sformatf("expect.hex line %0d: radio %0d, symbol %0d is radio %0d", line + 1,
                           expect_file[line][9:8], symbol_count, radio));
          pass_beats++;
          if (expect_file[line][10]) begin
            if (pass_beats != radio_pass_beats(radio))
              fail($sformatf("expect.hex line %0d: pass of %0d beats, the tables give %0d", line + 1,
                             pass_beats, radio_pass_beats(radio)));
            lasts++;
            pass_beats = 0;
          end
          line++;
        end
        symbol_expect_beats[symbol_count] = line - symbol_expect_first[symbol_count];
        if (symbol_passes[symbol_count] > 0)
          radios_present[radio] = 1'b1;
        symbol_count++;
      end
      if (line != expect_count)
        fail($sformatf("expect.hex holds %0d beats, the symbols' passes %0d", expect_count, line));
    endtask

    function int count_length_errors();
      int total;
      total = 0;
      for (int symbol = 0; symbol < symbol_count; symbol++)
        total += symbol_length_error[symbol];
      return total;
    endfunction

    function int count_dropped();
      int total;
      total = 0;
      for (int symbol = 0; symbol < symbol_count; symbol++)
        total += symbol_dropped[symbol];
      return total;
    endfunction

    function void expect_symbol(input int symbol, input int compare, input int tag = 0);
      if (compare == COMPARE_NONE)
        return;
      for (int line = 0; line < symbol_expect_beats[symbol]; line++) begin
        expect_queue.push_back(symbol_expect_first[symbol] + line);
        expect_value.push_back(expect_file[symbol_expect_first[symbol] + line]);
        expect_full.push_back(compare == COMPARE_FULL);
        expect_tag.push_back(tag);
        expect_case.push_back(case_name);
      end
    endfunction

    function void send_symbol(input int symbol, input int compare);
      for (int beat = 0; beat < symbol_beats[symbol]; beat++)
        source_queue.push_back(beat_file[symbol_first[symbol] + beat]);
      expect_symbol(symbol, compare);
    endfunction

    function void send_all();
      for (int symbol = 0; symbol < symbol_count; symbol++)
        send_symbol(symbol, COMPARE_FULL);
    endfunction

    task wait_drain();
      longint start;
      start = cycle;
      while (source_queue.size() > 0 || source_have || expect_queue.size() > 0) begin
        @(negedge clk);
        if (cycle - start > 2000000)
          fail("traffic did not drain");
      end
    endtask

    task wait_output(input longint beats);
      longint target;
      target = sink_count + beats;
      while (sink_count < target && expect_queue.size() > 0)
        @(negedge clk);
    endtask

    task check_quiet();
      repeat (300) @(negedge clk);
      if (expect_queue.size() != 0)
        fail("precoder beats still awaited");
    endtask

    function int first_symbol_of(input int radio);
      for (int symbol = 0; symbol < symbol_count; symbol++)
        if (symbol_radio[symbol] == radio && symbol_passes[symbol] > 0)
          return symbol;
      return -1;
    endfunction

    function int longest_symbol();
      int best;
      best = -1;
      for (int symbol = 0; symbol < symbol_count; symbol++)
        if (symbol_passes[symbol] > 0 && (best < 0 || symbol_beats[symbol] > symbol_beats[best]))
          best = symbol;
      return best;
    endfunction

    // Bring the block up from its start state with both resets at their minimum length
    task start_bench();
      rst_n = 1'b0;
      hresetn = 1'b0;
      reset_core_shadow();
      forget_tables();
      #(reset_length_ns);
      fork
        release_core();
        release_fabric();
      join
      settle();
      judge = 1'b1;
    endtask

    task expect_counters(input int length_errors, input int dropped);
      shadow_length_errors = length_errors > 65535 ? 65535 : length_errors;
      shadow_dropped = dropped > 65535 ? 65535 : dropped;
      reg_check(ADDR_LENGTH_ERRORS, shadow_length_errors);
      reg_check(ADDR_DROPPED_SYMBOLS, shadow_dropped);
      reg_check(ADDR_IRQ_STATUS, shadow_irq_status);
      reg_check(ADDR_OVERRUNS, '0);
    endtask

    // Run a case from its vector files
    task run_case(input string name);
      load_case(name);
      load_config(1'b1);
      segment_case();
      $display("[%0d] %0d symbols, radios %03b, %0d length errors and %0d dropped expected", cycle,
               symbol_count, radios_present, count_length_errors(), count_dropped());
      send_all();
      wait_drain();
      $display("[%0d] %0d precoder beats compared", cycle, sink_count);
      if (count_length_errors() > 0)
        shadow_irq_status = 32'h1;
      expect_counters(count_length_errors(), count_dropped());
      wait_status(shadow_control[2:0]);
      check_quiet();
    endtask

    // Replay with one precoder beat taken per stall
    // A full output queue has its write pointer on the head slot. Each stall moves that slot on by one,
    // so every slot of every queue is held as the head of a full queue while no entry arrives.
    task run_backpressure();
      run_case(case_name);
      $display("[%0d] replay taking one precoder beat every 32 cycles", cycle);
      stall_period = 32;
      send_all();
      wait_drain();
      stall_period = 0;
      $display("[%0d] %0d precoder beats compared", cycle, sink_count);
      check_quiet();
    endtask

    function string radio_letter(input int radio);
      case (radio)
        0: return "A";
        1: return "B";
        2: return "C";
        default: return "-";
      endcase
    endfunction

    // Sustained workload and its steady period in each order of the radios
    task run_workload();
      int passes_per_set [$];
      int radios_in_set [$];
      string order_of_set [$];
      int ends [$];
      string period_order [$];
      int period_value [$];
      bit period_first [$];
      string needed [$];
      int pass_total;
      int last_set;
      int period;
      int steady;
      int worst;
      bit any_later;
      run_case(case_name);

      // Split the symbols into sets that each begin with a radio A symbol
      for (int symbol = 0; symbol < symbol_count; symbol++) begin
        if (symbol_passes[symbol] == 0)
          continue;
        if (symbol_radio[symbol] == 0) begin
          passes_per_set.push_back(0);
          radios_in_set.push_back(0);
          order_of_set.push_back("A");
        end else if (passes_per_set.size() == 0) begin
          fail("workload does not begin with a radio A symbol");
        end else begin
          last_set = passes_per_set.size() - 1;
          order_of_set[last_set] = {order_of_set[last_set], ",", radio_letter(symbol_radio[symbol])};
        end
        last_set = passes_per_set.size() - 1;
        passes_per_set[last_set] += symbol_passes[symbol];
        radios_in_set[last_set] |= 1 << symbol_radio[symbol];
      end

      // Take each set's end from the last beat of its last pass
      pass_total = 0;
      foreach (passes_per_set[set]) begin
        pass_total += passes_per_set[set];
        if (radios_in_set[set] == 7 && pass_total <= pass_end_cycles.size())
          ends.push_back(int'(pass_end_cycles[pass_total - 1]));
        else
          ends.push_back(-1);
      end

      // Measure periods between sets of the same order
      // The first period of a stretch starts from an empty block or from the other order, so it
      // counts only where its order has no later period.
      for (int set = 1; set < ends.size(); set++) begin
        if (ends[set] < 0 || ends[set - 1] < 0)
          continue;
        period = ends[set] - ends[set - 1];
        $display("[%0d] period %0d, order %s after %s: %0d cycles", cycle, set, order_of_set[set],
                 order_of_set[set - 1], period);
        if (order_of_set[set] != order_of_set[set - 1])
          continue;
        period_order.push_back(order_of_set[set]);
        period_value.push_back(period);
        period_first.push_back(set == 1 || ends[set - 2] < 0 || order_of_set[set - 2] != order_of_set[set - 1]);
      end

      // Report the steady period of each order and the worse of them as the figure
      needed = '{"A,B,C", "A,C,B"};
      worst = 0;
      foreach (needed[n]) begin
        any_later = 1'b0;
        foreach (period_order[m])
          if (period_order[m] == needed[n] && !period_first[m])
            any_later = 1'b1;
        steady = -1;
        foreach (period_order[m])
          if (period_order[m] == needed[n] && (!period_first[m] || !any_later) && period_value[m] > steady)
            steady = period_value[m];
        if (steady < 0)
          fail($sformatf("workload holds no period between two complete sets in the order %s", needed[n]));
        $display("[%0d] steady period in the order %s: %0d cycles", cycle, needed[n], steady);
        worst = steady > worst ? steady : worst;
      end
      $display("FIGURE period_cycles %0d", worst);
      if (worst > 13600)
        fail($sformatf("period of %0d cycles exceeds 13600", worst));
      $display("[%0d] overruns of the monitor's definition during the workload: %0d", cycle, monitor_events);
      if (monitor_events != 0)
        fail("the sustained workload overran at the reset limit");
    endtask

    // Pick a value for the rule checks, keeping the ranges
    function logic [31:0] rule_value(input logic [12:0] address);
      if (address >= ADDR_USER_RANGE && address <= ADDR_USER_RANGE + 13'h8)
        return shadow_range[(address - ADDR_USER_RANGE) >> 2];
      if (address >= ADDR_ENTRIES && address <= ADDR_ENTRIES + 13'h8)
        return 32'(random_below(257));
      return random32();
    endfunction

    // Register access rules, ranges, ERROR cases and table read-back
    task check_access_rules();
      logic [31:0] value;
      int ids [$];
      logic [12:0] unmapped [$];
      logic [12:0] owned [$];
      logic [2:0] running_sets [$];
      logic [12:0] word_targets [$];
      logic [31:0] entries_values [$];

      $display("[%0d] reset values and register fields", cycle);
      check_registers();
      reg_check(ADDR_STATUS, 32'h0);
      for (int radio = 0; radio < 3; radio++) begin
        reg_write(ADDR_USER_RANGE + 13'(4 * radio), 32'hFFFF_FFFF, RESP_OKAY);
        reg_write(ADDR_ENTRIES + 13'(4 * radio), 32'hFFFF_FE00 | 32'(100 + 78 * radio), RESP_OKAY);
      end
      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, RESP_OKAY);
      reg_write(ADDR_CONTROL, 32'hFFFF_FFF8 | 32'h5, RESP_OKAY);
      check_registers();

      // Write ENTRIES above 256, which reads back as 256
      reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
      wait_status(3'b000);
      for (int radio = 0; radio < 3; radio++) begin
        entries_values = '{32'h101, 32'h1FF, 32'h180 | 32'(radio), 32'hFFFF_FF55};
        foreach (entries_values[n]) begin
          reg_write(ADDR_ENTRIES + 13'(4 * radio), entries_values[n], RESP_OKAY);
          reg_check(ADDR_ENTRIES + 13'(4 * radio), 32'd256);
        end
        reg_write(ADDR_ENTRIES + 13'(4 * radio), 32'hFFFF_FE00 | 32'(100 + 78 * radio), RESP_OKAY);
      end
      reg_write(ADDR_CONTROL, 32'h5, RESP_OKAY);
      check_registers();
      reg_check(ADDR_STATUS, 32'h5);
      reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
      reg_write(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY);
      wait_status(3'b000);

      // Write the read-only registers, which must keep their values whatever the response
      reg_write(ADDR_ID, 32'h0, RESP_ANY);
      reg_write(ADDR_STATUS, 32'h7, RESP_ANY);
      reg_check(ADDR_ID, ID_VALUE);
      reg_check(ADDR_STATUS, 32'h0);

      $display("[%0d] ERROR responses", cycle);
      reg_write(ru_address(1, 9), 32'hC001_D00D, RESP_OKAY);
      reg_write(user_address(7), 32'h0123_4567, RESP_OKAY);
      unmapped = '{13'h02C, 13'h03C, 13'h100, 13'h3FC, 13'h1100, 13'h1800, 13'h1FFC};
      foreach (unmapped[n]) begin
        ids.push_back(post_read(unmapped[n]));
        ids.push_back(post_write(unmapped[n], random32()));
      end
      foreach (ids[n]) begin
        ahb_wait(ids[n]);
        check_resp(ids[n], RESP_ERROR);
      end
      ids.delete();

      // Misaligned addresses and sizes other than word, ID included
      $display("[%0d] misaligned addresses and sizes other than word", cycle);
      word_targets = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_LENGTH_ERRORS,
                       ADDR_USER_RANGE + 13'h4, ADDR_ENTRIES, ru_address(1, 9), user_address(7)};
      foreach (word_targets[n]) begin
        for (int size = 0; size < 8; size++) begin
          for (int offset = 0; offset < 4; offset++) begin
            if (size == int'(HSIZE_WORD) && offset == 0)
              continue;
            ids.push_back(ahb_post(KIND_READ, word_targets[n] + 13'(offset), '0, 3'(size), HBURST_SINGLE));
            ids.push_back(ahb_post(KIND_WRITE, word_targets[n] + 13'(offset), random32(), 3'(size),
                                   HBURST_SINGLE));
          end
        end
      end
      foreach (ids[n]) begin
        ahb_wait(ids[n]);
        check_resp(ids[n], RESP_ERROR);
      end
      ids.delete();
      check_registers();
      check_tables();

      $display("[%0d] IDLE, BUSY and transfers to another slave", cycle);
      ids.push_back(ahb_post(KIND_IDLE_SEL, ADDR_CONTROL, '0, HSIZE_WORD, HBURST_SINGLE));
      ids.push_back(ahb_post(KIND_READ, ADDR_ID, '0, HSIZE_WORD, HBURST_INCR));
      ids.push_back(ahb_post(KIND_BUSY, ADDR_ID + 13'h4, '0, HSIZE_WORD, HBURST_INCR));
      ids.push_back(ahb_post(KIND_OTHER, ADDR_CONTROL, 32'h7, HSIZE_WORD, HBURST_SINGLE));
      ids.push_back(post_write(ADDR_ENTRIES + 13'h4, 32'h21));
      ids.push_back(ahb_post(KIND_OTHER, ADDR_ENTRIES + 13'h4, 32'h3, HSIZE_WORD, HBURST_SINGLE));
      ids.push_back(ahb_post(KIND_OTHER, ADDR_IRQ_ENABLE, 32'h1, HSIZE_WORD, HBURST_SINGLE));
      ids.push_back(post_read(ADDR_ENTRIES + 13'h4));
      ids.push_back(ahb_post(KIND_IDLE_SEL, ADDR_CONTROL, '0, HSIZE_WORD, HBURST_SINGLE));
      foreach (ids[n]) begin
        ahb_wait(ids[n]);
        check_resp(ids[n], RESP_OKAY);
      end
      if (request_rdata[ids[1]] !== ID_VALUE || request_rdata[ids[7]] !== 32'h21)
        fail("read data wrong beside IDLE, BUSY or another slave's transfers");
      apply_write(ADDR_ENTRIES + 13'h4, 32'h21);
      ids.delete();
      check_registers();

      $display("[%0d] write rules of the user ranges and tables", cycle);
      reg_write(ADDR_USER_RANGE, 32'h0000_0F00, RESP_OKAY);
      reg_write(ADDR_USER_RANGE + 13'h4, 32'h0000_1F0A, RESP_OKAY);
      reg_write(ADDR_USER_RANGE + 13'h8, 32'h0000_2F20, RESP_OKAY);
      owned = '{user_address(5), user_address(12), user_address(20), user_address(40), user_address(63),
                ru_address(0, 3), ru_address(1, 7), ru_address(2, 255), ADDR_ENTRIES, ADDR_ENTRIES + 13'h4,
                ADDR_ENTRIES + 13'h8, ADDR_USER_RANGE + 13'h4};
      foreach (owned[n])
        reg_write(owned[n], rule_value(owned[n]), RESP_OKAY);
      running_sets = '{3'b001, 3'b010, 3'b100, 3'b101, 3'b111};
      foreach (running_sets[set]) begin
        reg_write(ADDR_CONTROL, 32'(running_sets[set]), RESP_OKAY);
        foreach (owned[n])
          reg_write(owned[n], rule_value(owned[n]), write_rule(owned[n], running_sets[set]));
        check_registers();
        check_tables();
      end
      reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
      wait_status(3'b000);
      foreach (owned[n])
        reg_write(owned[n], rule_value(owned[n]), RESP_OKAY);
      check_tables();
      for (int radio = 0; radio < 3; radio++) begin
        reg_write(ADDR_USER_RANGE + 13'(4 * radio), 32'h0, RESP_OKAY);
        reg_write(ADDR_ENTRIES + 13'(4 * radio), 32'h0, RESP_OKAY);
      end
    endtask

    // Rewrite a stopped radio's tables while the other radios run
    task rewrite_while_running();
      logic [31:0] saved_ru [256];
      logic [31:0] saved_user [64];
      bit used_elsewhere [64];
      bit rewrite_user [64];
      logic [2:0] others;
      int count;
      int user;
      for (int radio = 0; radio < 3; radio++) begin
        if (!radios_present[radio])
          continue;
        others = radios_present & ~(3'b001 << radio);
        count = int'(shadow_entries[radio]);
        $display("[%0d] radio %0d stopped and its tables rewritten while radios %03b run", cycle, radio, others);

        // Stop the radio and spoil its tables
        reg_write(ADDR_CONTROL, shadow_control & ~(32'h1 << radio), RESP_OKAY);
        wait_status(shadow_control[2:0]);
        for (int entry = 0; entry < 64; entry++) begin
          used_elsewhere[entry] = 1'b0;
          rewrite_user[entry] = 1'b0;
        end
        for (int other = 0; other < 3; other++)
          if (other != radio)
            for (int entry = 0; entry < int'(shadow_entries[other]); entry++)
              used_elsewhere[shadow_ru[other][entry][20:15]] = 1'b1;
        for (int entry = 0; entry < count; entry++) begin
          saved_ru[entry] = shadow_ru[radio][entry];
          user = int'(shadow_ru[radio][entry][20:15]);
          if (!used_elsewhere[user] && write_rule(user_address(user), shadow_control[2:0]) == RESP_OKAY)
            rewrite_user[user] = 1'b1;
          reg_write(ru_address(radio, entry), shadow_ru[radio][entry] ^ 32'h0000_0008, RESP_OKAY);
        end
        for (int entry = 0; entry < 64; entry++) begin
          saved_user[entry] = shadow_user[entry];
          if (rewrite_user[entry])
            reg_write(user_address(entry), shadow_user[entry] ^ 32'h0800_0401, RESP_OKAY);
        end

        // Restore them while the others' symbols flow
        for (int symbol = 0; symbol < symbol_count; symbol++)
          if (symbol_radio[symbol] != radio)
            send_symbol(symbol, symbol_passes[symbol] > 0 ? COMPARE_FULL : COMPARE_NONE);
        for (int entry = 0; entry < count; entry++)
          reg_write(ru_address(radio, entry), saved_ru[entry], RESP_OKAY);
        for (int entry = 0; entry < 64; entry++)
          if (rewrite_user[entry])
            reg_write(user_address(entry), saved_user[entry], RESP_OKAY);
        reg_write(ADDR_ENTRIES + 13'(4 * radio), shadow_entries[radio], RESP_OKAY);

        // Refused writes while the others run
        for (int other = 0; other < 3; other++) begin
          if (other == radio || !shadow_control[other])
            continue;
          reg_write(ru_address(other, 0), random32(), RESP_ERROR);
          reg_write(ADDR_ENTRIES + 13'(4 * other), shadow_entries[other], RESP_ERROR);
          for (int entry = 0; entry < int'(shadow_entries[other]); entry++) begin
            user = int'(shadow_ru[other][entry][20:15]);
            if (write_rule(user_address(user), shadow_control[2:0]) == RESP_ERROR) begin
              reg_write(user_address(user), shadow_user[user] ^ 32'h0000_0001, RESP_ERROR);
              break;
            end
          end
        end
        if (shadow_control[2:0] != 3'b000)
          reg_write(ADDR_USER_RANGE + 13'(4 * radio), shadow_range[radio], RESP_ERROR);
        wait_drain();

        // Start the radio again and send its symbols
        reg_write(ADDR_CONTROL, shadow_control | (32'h1 << radio), RESP_OKAY);
        for (int symbol = 0; symbol < symbol_count; symbol++)
          if (symbol_radio[symbol] == radio)
            send_symbol(symbol, COMPARE_FULL);
        wait_drain();
      end
      check_tables();
    endtask

    // A table write racing the stop of its radio
    task race_stop_and_write();
      int symbol;
      int radio;
      int last_entry;
      int half;
      int stop_id;
      int write_id;
      logic [31:0] original;
      int delays [$];
      symbol = longest_symbol();
      radio = symbol_radio[symbol];
      last_entry = int'(shadow_entries[radio]) - 1;
      original = shadow_ru[radio][last_entry];

      // Stop while the symbol is still being written
      half = symbol_beats[symbol] / 2;
      if (half > 0) begin
        $display("[%0d] radio %0d stopped halfway through a symbol", cycle, radio);
        for (int beat = 0; beat < half; beat++)
          source_queue.push_back(beat_file[symbol_first[symbol] + beat]);
        expect_symbol(symbol, COMPARE_FULL);
        wait_source(source_target());
        reg_write(ADDR_CONTROL, shadow_control & ~(32'h1 << radio), RESP_OKAY);
        reg_write(ru_address(radio, last_entry), original ^ 32'h0000_7FF8, RESP_ERROR);
        for (int beat = half; beat < symbol_beats[symbol]; beat++)
          source_queue.push_back(beat_file[symbol_first[symbol] + beat]);
        wait_drain();
        wait_status(shadow_control[2:0]);
        reg_write(ru_address(radio, last_entry), original ^ 32'h0000_7FF8, RESP_OKAY);
        reg_check(ru_address(radio, last_entry), original ^ 32'h0000_7FF8);
        reg_write(ru_address(radio, last_entry), original, RESP_OKAY);
        reg_write(ADDR_CONTROL, shadow_control | (32'h1 << radio), RESP_OKAY);
      end

      // Stop and write back to back at growing distances from the symbol's end
      delays = '{0, 5, 10, 20, 40, 150, 1200};
      foreach (delays[n]) begin
        send_symbol(symbol, COMPARE_FULL);
        wait_source(source_target());
        repeat (delays[n]) @(negedge clk);
        stop_id = post_write(ADDR_CONTROL, shadow_control & ~(32'h1 << radio));
        write_id = post_write(ru_address(radio, last_entry), original ^ 32'h0000_7FF8);
        ahb_wait(stop_id);
        ahb_wait(write_id);
        check_resp(stop_id, RESP_OKAY);
        apply_write(ADDR_CONTROL, request_data[stop_id]);
        if (request_resp[write_id] != RESP_OKAY && request_resp[write_id] != RESP_ERROR)
          fail("table write after a stop was lost");
        $display("[%0d] stop and write %0d cycles after the last beat: %s", cycle, delays[n],
                 resp_name(request_resp[write_id]));
        if (request_resp[write_id] == RESP_OKAY)
          apply_write(ru_address(radio, last_entry), original ^ 32'h0000_7FF8);
        wait_drain();
        reg_check(ru_address(radio, last_entry), shadow_ru[radio][last_entry]);
        wait_status(shadow_control[2:0]);
        reg_write(ru_address(radio, last_entry), original, RESP_OKAY);
        reg_write(ADDR_CONTROL, shadow_control | (32'h1 << radio), RESP_OKAY);
      end
    endtask

    // Stop radio B while its second symbol in a row is half written
    // The first symbol's pass ends before the second is complete, and STATUS must still show the radio.
    task stop_behind_symbol();
      int symbol;
      int half;
      logic [31:0] value;
      symbol = first_symbol_of(1);
      half = symbol_beats[symbol] / 2;
      $display("[%0d] radio B stopped with its second symbol half written", cycle);
      send_symbol(symbol, COMPARE_FULL);
      for (int beat = 0; beat < half; beat++)
        source_queue.push_back(beat_file[symbol_first[symbol] + beat]);
      expect_symbol(symbol, COMPARE_FULL);
      wait_source(source_target());
      while (expect_queue.size() > symbol_expect_beats[symbol])
        @(negedge clk);
      repeat (200) @(negedge clk);
      reg_write(ADDR_CONTROL, shadow_control & ~32'h2, RESP_OKAY);
      reg_read(ADDR_STATUS, RESP_OKAY, value);
      if (!value[1])
        fail("STATUS shows radio B stopped while its symbol is half written");
      reg_write(ADDR_ENTRIES + 13'h4, 32'h0, RESP_ERROR);
      for (int beat = half; beat < symbol_beats[symbol]; beat++)
        source_queue.push_back(beat_file[symbol_first[symbol] + beat]);
      wait_drain();
      wait_status(shadow_control[2:0]);
      reg_write(ADDR_CONTROL, shadow_control | 32'h2, RESP_OKAY);
    endtask

    // Stop radio B while its first beat waits for buffer space behind a radio A symbol
    // No buffer half is granted to the symbol yet, so only the parser holds it as running.
    task stop_waiting_for_space();
      int symbol_a;
      int symbol_b;
      longint first_b;
      logic [31:0] value;
      symbol_a = first_symbol_of(0);
      symbol_b = first_symbol_of(1);
      if (symbol_a < 0 || symbol_b < 0)
        fail($sformatf("case %s lacks a symbol of radio A or B", case_name));
      $display("[%0d] radio B stopped while its first beat waits behind a radio A symbol", cycle);
      send_symbol(symbol_a, COMPARE_FULL);
      first_b = source_target();
      send_symbol(symbol_b, COMPARE_FULL);

      // Stop once the first two beats are held
      wait_source(first_b + 2);
      reg_write(ADDR_CONTROL, shadow_control & ~32'h2, RESP_OKAY);
      reg_read(ADDR_STATUS, RESP_OKAY, value);
      if (source_sent != first_b + 2)
        fail("the radio B symbol left the wait for buffer space before STATUS was read");
      if (!value[1])
        fail("STATUS shows radio B stopped while its first beat waits for buffer space");
      reg_write(ADDR_ENTRIES + 13'h4, 32'h0, RESP_ERROR);
      $display("[%0d] STATUS %0h read while the radio B symbol waits for buffer space", cycle, value[2:0]);

      // Map the held symbol in full, then start the radio again
      wait_drain();
      wait_status(shadow_control[2:0]);
      reg_write(ADDR_CONTROL, shadow_control | 32'h2, RESP_OKAY);
    endtask

    // Replay a full RU table with ENTRIES written above 256
    task replay_full_table();
      logic [31:0] values [$];
      reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
      wait_status(3'b000);
      load_case("entries");
      load_config(1'b1);
      segment_case();
      values = '{32'h1FF, 32'h101, 32'hFFFF_FF80};
      foreach (values[n]) begin
        $display("[%0d] radio C symbols with ENTRIES written as %08h", cycle, values[n]);
        reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
        wait_status(3'b000);
        reg_write(ADDR_ENTRIES + 13'h8, values[n], RESP_OKAY);
        reg_check(ADDR_ENTRIES + 13'h8, 32'd256);
        reg_write(ADDR_CONTROL, 32'h4, RESP_OKAY);
        send_all();
        wait_drain();
      end
      expect_counters(int'(shadow_length_errors), int'(shadow_dropped));
      check_tables();
    endtask

    task run_tables();
      check_access_rules();
      load_case(case_name);
      load_config(1'b1);
      segment_case();
      $display("[%0d] read back after configuration", cycle);
      check_registers();
      check_tables();
      send_all();
      wait_drain();
      if (count_length_errors() > 0)
        shadow_irq_status = 32'h1;
      expect_counters(count_length_errors(), count_dropped());
      rewrite_while_running();
      stop_behind_symbol();
      stop_waiting_for_space();
      race_stop_and_write();
      check_registers();
      check_tables();
      replay_full_table();
      check_registers();
      wait_status(shadow_control[2:0]);
      check_quiet();
    endtask

    // Check framing against coded_last, and dropped symbols
    function void send_long(input int symbol, input int extra);
      logic [79:0] beat;
      for (int n = 0; n < symbol_beats[symbol]; n++) begin
        beat = beat_file[symbol_first[symbol] + n];
        beat[66] = 1'b0;
        source_queue.push_back(beat);
      end
      for (int n = 0; n < extra; n++) begin
        beat = {8'd0, 5'd0, n == extra - 1, 2'(symbol_radio[symbol]), random32(), random32()};
        source_queue.push_back(beat);
      end
      expect_symbol(symbol, COMPARE_FULL);
    endfunction

    function void send_short(input int symbol, input int missing);
      logic [79:0] beat;
      for (int n = 0; n < symbol_beats[symbol] - missing; n++) begin
        beat = beat_file[symbol_first[symbol] + n];
        beat[66] = n == symbol_beats[symbol] - missing - 1;
        source_queue.push_back(beat);
      end
      expect_symbol(symbol, COMPARE_SHAPE);
    endfunction

    function void send_reserved(input int symbol);
      logic [79:0] beat;
      for (int n = 0; n < symbol_beats[symbol]; n++) begin
        beat = beat_file[symbol_first[symbol] + n];
        beat[65:64] = 2'd3;
        source_queue.push_back(beat);
      end
    endfunction

    // Add the overrun bit, as the model gives it for the last few cycles, to the expected level
    task check_irq(input logic expected);
      int flag;
      repeat (12) @(posedge hclk);
      flag = shadow_irq_enable[1] ? overrun_flag(cycle - 12, cycle) : 0;
      if (expected || flag == 1) begin
        if (ahb_irq !== 1'b1)
          fail($sformatf("ahb_irq is %b, expected 1", ahb_irq));
      end else if (flag == 0) begin
        if (ahb_irq !== 1'b0)
          fail($sformatf("ahb_irq is %b, expected 0", ahb_irq));
      end else if ($isunknown(ahb_irq)) begin
        fail("ahb_irq unknown");
      end
    endtask

    // Stops of a radio in mid-traffic

    // Send a symbol whose output times are kept, mapped or meant to be dropped
    task send_tagged(input int symbol, input bit mapped, output int tag);
      if (tag_next == TAGS)
        fail("too many tagged symbols");
      tag = tag_next;
      tag_next++;
      tag_optional[tag] = 1'b0;
      tag_outcome[tag] = mapped ? OUTCOME_PENDING : OUTCOME_DROPPED;
      tag_first_beat[tag] = source_target();
      tag_beats[tag] = symbol_beats[symbol];
      tag_first_cycle[tag] = -1;
      tag_end_cycle[tag] = -1;
      for (int beat = 0; beat < symbol_beats[symbol]; beat++)
        source_queue.push_back(beat_file[symbol_first[symbol] + beat]);
      if (mapped)
        expect_symbol(symbol, COMPARE_FULL, tag);
      tag_take_start[tag] = -1;
      tag_take_end[tag] = -1;
      fork
        time_taking(tag);
      join_none
    endtask

    // Note when the first and the last beat of a symbol are taken
    task time_taking(input int tag);
      while (source_sent <= tag_first_beat[tag])
        @(negedge clk);
      tag_take_start[tag] = cycle;
      while (source_sent < tag_first_beat[tag] + tag_beats[tag])
        @(negedge clk);
      tag_take_end[tag] = cycle;
    endtask

    // Take a symbol's expected beats back, because the block must drop it
    function void withdraw(input int tag);
      for (int n = expect_tag.size() - 1; n >= 0; n--) begin
        if (expect_tag[n] == tag) begin
          expect_queue.delete(n);
          expect_value.delete(n);
          expect_full.delete(n);
          expect_tag.delete(n);
          expect_case.delete(n);
        end
      end
      tag_outcome[tag] = OUTCOME_DROPPED;
    endfunction

    // Tell whether the shadow already holds a configuration write
    function bit shadow_holds(input logic [12:0] address, input logic [31:0] data);
      if (is_ru_table(address))
        return shadow_ru_known[(address - ADDR_RU_TABLE) >> 10][address[9:2]]
               && shadow_ru[(address - ADDR_RU_TABLE) >> 10][address[9:2]] == data;
      if (is_user_table(address))
        return shadow_user_known[address[7:2]] && shadow_user[address[7:2]] == (data & 32'h0FFF_FFFF);
      if (address >= ADDR_USER_RANGE && address <= ADDR_USER_RANGE + 13'h8)
        return shadow_range[(address - ADDR_USER_RANGE) >> 2] == (data & 32'h3F3F);
      if (address >= ADDR_ENTRIES && address <= ADDR_ENTRIES + 13'h8)
        return shadow_entries[(address - ADDR_ENTRIES) >> 2] == (data[8] ? 32'd256 : data & 32'h1FF);
      return 1'b0;
    endfunction

    // Write one radio's tables from another case, whose other settings must equal the present ones
    task load_radio_tables(input string name, input int radio);
      int ids [$];
      logic [12:0] owned_address [$];
      logic [31:0] owned_data [$];
      logic [12:0] address;
      logic [31:0] data;
      logic [31:0] control;
      bit own;
      load_case(name);
      for (int line = 0; line < ahb_count; line++) begin
        address = ahb_file[line][44:32];
        data = ahb_file[line][31:0];
        if (address == ADDR_CONTROL || address == ADDR_IRQ_ENABLE)
          continue;
        if (is_ru_table(address))
          own = int'((address - ADDR_RU_TABLE) >> 10) == radio;
        else if (is_user_table(address))
          own = user_owner(int'(address[7:2]), shadow_range[0], shadow_range[1], shadow_range[2]) == radio;
        else
          own = address == ADDR_ENTRIES + 13'(4 * radio);

        // Order the writes as ENTRIES, RU entries from the last and user entries, so that a pass
        // which still reads the tables meets a changed entry as early as possible
        if (own && is_user_table(address)) begin
          owned_address.push_back(address);
          owned_data.push_back(data);
        end else if (own) begin
          owned_address.push_front(address);
          owned_data.push_front(data);
        end else if (!shadow_holds(address, data)) begin
          fail($sformatf("case %s writes %08h to 0x%03h, which is not radio %s's", name, data, address,
                         radio_letter(radio)));
        end
      end
      foreach (owned_address[n])
        ids.push_back(post_write(owned_address[n], owned_data[n]));
      foreach (ids[n]) begin
        ahb_wait(ids[n]);
        check_resp(ids[n], RESP_OKAY);
        apply_write(request_address[ids[n]], request_data[ids[n]]);
      end
      $display("[%0d] %0d table writes of radio %s from case %s taken", cycle, ids.size(), radio_letter(radio), name);

      // Segment with every radio enabled, because the case's symbols are sent after the restart
      control = shadow_control;
      shadow_control = 32'h7;
      segment_case();
      shadow_control = control;
    endtask

    function int nth_symbol_of(input int radio, input int count);
      for (int symbol = 0; symbol < symbol_count; symbol++)
        if (symbol_radio[symbol] == radio && symbol_passes[symbol] > 0) begin
          if (count == 0)
            return symbol;
          count--;
        end
      return -1;
    endfunction

    // Queue sets in the order A, C, B and keep their tags
    task send_sets(input int sets, input int with_c, inout int tags_a [$], inout int tags_b [$],
                   inout int tags_c [$]);
      int tag;
      int symbol_a;
      int symbol_b;
      int symbol_c;
      symbol_a = nth_symbol_of(0, 0);
      symbol_b = nth_symbol_of(1, 0);
      for (int set = 0; set < sets; set++) begin
        symbol_c = nth_symbol_of(2, set % 2);
        if (symbol_a < 0 || symbol_b < 0 || symbol_c < 0)
          fail($sformatf("case %s lacks a symbol of radio A, B or C", case_name));
        send_tagged(symbol_a, 1'b1, tag);
        tags_a.push_back(tag);
        if (with_c != C_NONE) begin
          send_tagged(symbol_c, with_c == C_MAPPED, tag);
          tags_c.push_back(tag);
        end
        send_tagged(symbol_b, 1'b1, tag);
        tags_b.push_back(tag);
      end
    endtask

    // Poll STATUS from the stop until radio C reads stopped
    // STATUS may fall before the last beat of the pass leaves the block, so the pass itself is
    // checked by rewriting the tables as soon as STATUS falls.
    task watch_stop(input int held, output longint fallen, output longint sent);
      int id;
      int polls;
      bit running;
      longint start;
      start = cycle;
      polls = 0;
      running = 1'b1;
      while (running) begin
        id = post_read(ADDR_STATUS);
        ahb_wait(id);
        check_resp(id, RESP_OKAY);
        polls++;
        running = request_rdata[id][2];
        if (cycle - start > 40000)
          fail("STATUS shows radio C running 40000 cycles after its stop");
      end
      fallen = request_end_cycle[id];
      sent = source_sent;
      $display("[%0d] STATUS shows radio C stopped at read %0d, %0d cycles after the stop", cycle, polls,
               fallen - start);
      tag_fall_cycle[held] = fallen;
      if (!tag_optional[held] && tag_outcome[held] != OUTCOME_DROPPED
          && sent < tag_first_beat[held] + tag_beats[held])
        fail("STATUS shows radio C stopped while its last symbol is still being written");
    endtask

    // Finish a stop: wait for STATUS, rewrite the tables, let the dropped symbols pass and restart
    task finish_stop(input int held, input int dropped_tags [$], input string next_case, output longint sent);
      int last;
      longint fallen;
      foreach (dropped_tags[n])
        if (tag_first_beat[dropped_tags[n]] < source_sent)
          fail("a radio C symbol meant to be dropped was taken before the stop was done");
      watch_stop(held, fallen, sent);
      load_radio_tables(next_case, 2);
      last = dropped_tags[dropped_tags.size() - 1];
      wait_source(tag_first_beat[last] + tag_beats[last]);
      @(negedge clk);

      // Require each dropped symbol to be taken at one beat a cycle
      // The times are sampled on the falling edge beside the source, which can add a cycle.
      foreach (dropped_tags[n]) begin
        $display("[%0d] dropped radio C symbol: %0d beats taken in %0d cycles", cycle, tag_beats[dropped_tags[n]],
                 tag_take_end[dropped_tags[n]] - tag_take_start[dropped_tags[n]] + 1);
        if (tag_take_end[dropped_tags[n]] - tag_take_start[dropped_tags[n]] + 1 > tag_beats[dropped_tags[n]] + 2)
          fail("a dropped radio C symbol held the coded-bit stream");
      end
      if (!source_have && source_queue.size() == 0)
        fail("the source ran dry while radio C was stopped");
      reg_write(ADDR_CONTROL, shadow_control | 32'h4, RESP_OKAY);
      $display("[%0d] radio C started again with the tables of case %s", cycle, next_case);
    endtask

    // Stop radio C and check that the stop is done
    task stop_radio_c();
      int id;
      id = post_write(ADDR_CONTROL, shadow_control & ~32'h4);
      ahb_wait(id);
      check_resp(id, RESP_OKAY);
      apply_write(ADDR_CONTROL, request_data[id]);
    endtask

    // Hold each period of the given symbols after their second to a limit
    task check_periods(input string name, input int tags [$], input longint limit);
      longint period;
      for (int n = 2; n < tags.size(); n++) begin
        period = tag_end_cycle[tags[n]] - tag_end_cycle[tags[n - 1]];
        $display("[%0d] radio %s period while radio C is stopped: %0d cycles, limit %0d", cycle, name, period, limit);
        if (period > limit)
          fail($sformatf("radio %s period of %0d cycles while radio C is stopped exceeds %0d", name, period, limit));
      end
    endtask

    task stop_in_traffic();
      int tags_a [$];
      int tags_b [$];
      int tags_c [$];
      int mid_a [$];
      int mid_b [$];
      int mid_c [$];
      int head_a [$];
      int head_b [$];
      int head_c [$];
      int dropped_tags [$];
      int held_mid;
      int held_head;
      int held [$];
      int dropped;
      int low_cycles;
      longint period;
      longint reference;
      longint sent_mid;
      longint sent_head;
      bit taken_before;

      $display("[%0d] radio C stopped while radios A and B stream", cycle);
      reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
      wait_status(3'b000);
      load_case("stop");
      load_config(1'b1);
      segment_case();
      reg_write(ADDR_LENGTH_ERRORS, 32'h0, RESP_OKAY);
      reg_write(ADDR_DROPPED_SYMBOLS, 32'h0, RESP_OKAY);
      dropped = 0;

      // Queue plain sets, a set whose C symbol is stopped, two sets whose C symbols are dropped, and A and B
      send_sets(4, C_MAPPED, tags_a, tags_b, tags_c);
      send_sets(1, C_MAPPED, mid_a, mid_b, mid_c);
      send_sets(2, C_DROPPED, mid_a, mid_b, mid_c);
      send_sets(1, C_NONE, mid_a, mid_b, mid_c);
      held_mid = mid_c[0];

      // Stop radio C halfway through its symbol
      wait_source(tag_first_beat[held_mid] + tag_beats[held_mid] / 2);
      stop_radio_c();
      if (source_sent >= tag_first_beat[held_mid] + tag_beats[held_mid])
        fail("the stop of radio C was done after the last beat of its symbol");
      $display("[%0d] radio C stopped at beat %0d of %0d of its symbol", cycle,
               source_sent - tag_first_beat[held_mid], tag_beats[held_mid]);
      dropped_tags = '{mid_c[1], mid_c[2]};
      finish_stop(held_mid, dropped_tags, "restart", sent_mid);
      dropped += 2;

      // Stop radio C while its symbol waits at the head of the stream for a buffer
      send_sets(2, C_MAPPED, head_a, head_b, head_c);
      send_sets(2, C_DROPPED, head_a, head_b, head_c);
      send_sets(1, C_NONE, head_a, head_b, head_c);
      held_head = head_c[1];
      low_cycles = 0;
      while (low_cycles < 24) begin
        @(posedge clk);
        if (source_sent >= tag_first_beat[held_head] + tag_beats[held_head])
          fail("the radio C symbol never waited at the head of the stream");
        if (coded_valid && coded_ready === 1'b0 && source_sent >= tag_first_beat[held_head])
          low_cycles++;
        else
          low_cycles = 0;
      end
      taken_before = source_sent > tag_first_beat[held_head];
      $display("[%0d] radio C symbol held at its beat %0d, radio C stopped", cycle,
               source_sent - tag_first_beat[held_head]);
      stop_radio_c();
      if (taken_before) begin
        $display("[%0d] its first beat was taken before the stop, so it must be mapped", cycle);
      end else if (source_sent <= tag_first_beat[held_head]) begin
        withdraw(held_head);
        $display("[%0d] its first beat was not taken when the stop was done, so it must be dropped", cycle);
      end else begin
        tag_optional[held_head] = 1'b1;
        $display("[%0d] its first beat was taken while the stop crossed, so it may be mapped or dropped", cycle);
      end
      dropped_tags = '{head_c[2], head_c[3]};
      finish_stop(held_head, dropped_tags, "stop", sent_head);
      dropped += 2;

      // Send plain sets with the first tables again
      send_sets(2, C_MAPPED, tags_a, tags_b, tags_c);
      wait_drain();
      held = '{held_mid, held_head};
      case (tag_outcome[held_head])
        OUTCOME_DROPPED: dropped++;
        OUTCOME_MAPPED:
          if (sent_head < tag_first_beat[held_head] + tag_beats[held_head])
            fail("STATUS showed radio C stopped while its last symbol was still being written");
        default: fail("the held radio C symbol was neither mapped nor dropped");
      endcase
      // Hold the fall of STATUS to the last reads of the stopped symbol's pass
      // A point leaves its partition at most 14 cycles after its read and the aligner adds a few, so
      // STATUS may lead the pass's last beat by STATUS_LEAD cycles at most.
      foreach (held[n]) begin
        if (tag_outcome[held[n]] != OUTCOME_MAPPED)
          continue;
        $display("[%0d] stopped symbol %0d: STATUS fell at cycle %0d, its pass ran from %0d to %0d", cycle, n,
                 tag_fall_cycle[held[n]], tag_first_cycle[held[n]], tag_end_cycle[held[n]]);
        if (tag_fall_cycle[held[n]] < tag_end_cycle[held[n]] - STATUS_LEAD)
          fail($sformatf("STATUS fell %0d cycles before the last beat of the stopped symbol's pass",
                         tag_end_cycle[held[n]] - tag_fall_cycle[held[n]]));
      end
      $display("[%0d] held radio C symbol %0s, %0d radio C symbols dropped", cycle,
               tag_outcome[held_head] == OUTCOME_MAPPED ? "mapped" : "dropped", dropped);

      // Hold radios A and B to the period that they had before the stops
      reference = 0;
      for (int n = 2; n < 4; n++) begin
        period = tag_end_cycle[tags_a[n]] - tag_end_cycle[tags_a[n - 1]];
        reference = period > reference ? period : reference;
        period = tag_end_cycle[tags_b[n]] - tag_end_cycle[tags_b[n - 1]];
        reference = period > reference ? period : reference;
      end
      $display("[%0d] period of the order A, C, B before the stops: %0d cycles", cycle, reference);
      check_periods("A", mid_a, reference);
      check_periods("B", mid_b, reference);
      void'(head_a.pop_front());
      void'(head_b.pop_front());
      check_periods("A", head_a, reference);
      check_periods("B", head_b, reference);

      expect_counters(0, dropped);
      check_registers();
      check_tables();
      wait_status(shadow_control[2:0]);
      check_quiet();
    endtask

    task run_framing();
      int symbol;
      int radio;
      int other;
      int length_errors;
      int dropped;
      logic [31:0] entries;
      longint target;

      run_case(case_name);
      reg_write(ADDR_IRQ_ENABLE, 32'h1, RESP_OKAY);
      check_irq(count_length_errors() > 0);
      reg_write(ADDR_IRQ_STATUS, 32'h1, RESP_OKAY);
      check_irq(1'b0);

      // Take the plain configuration for the rest
      reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
      wait_status(3'b000);
      load_case("tables");
      load_config(1'b1);
      segment_case();
      reg_write(ADDR_LENGTH_ERRORS, 32'h0, RESP_OKAY);
      reg_write(ADDR_DROPPED_SYMBOLS, 32'h0, RESP_OKAY);
      reg_write(ADDR_IRQ_ENABLE, 32'h1, RESP_OKAY);
      check_irq(1'b0);
      symbol = longest_symbol();
      radio = symbol_radio[symbol];
      other = radio;
      for (int candidate = 0; candidate < 3; candidate++)
        if (candidate != radio && radios_present[candidate])
          other = candidate;
      length_errors = 0;
      dropped = 0;

      $display("[%0d] long symbol of radio %0d", cycle, radio);
      send_long(symbol, 3);
      wait_drain();
      length_errors++;
      shadow_irq_status = 32'h1;
      expect_counters(length_errors, dropped);
      check_irq(1'b1);
      reg_write(ADDR_IRQ_STATUS, 32'h1, RESP_OKAY);
      check_irq(1'b0);

      if (symbol_beats[symbol] > 1) begin
        $display("[%0d] short symbol of radio %0d", cycle, radio);
        send_short(symbol, symbol_beats[symbol] > 4 ? 3 : 1);
        send_symbol(symbol, COMPARE_FULL);
        wait_drain();
        length_errors++;
        shadow_irq_status = 32'h1;
        expect_counters(length_errors, dropped);
        check_irq(1'b1);
      end

      $display("[%0d] reserved radio code", cycle);
      send_reserved(symbol);
      send_symbol(symbol, COMPARE_FULL);
      source_queue.push_back({8'd0, 5'd0, 1'b1, 2'd3, random32(), random32()});
      wait_drain();
      dropped += 2;
      expect_counters(length_errors, dropped);

      // Run a radio with no entries, which turns each of its symbols into a length error
      $display("[%0d] radio %0d with ENTRIES 0", cycle, radio);
      entries = shadow_entries[radio];
      reg_write(ADDR_CONTROL, shadow_control & ~(32'h1 << radio), RESP_OKAY);
      wait_status(shadow_control[2:0]);
      reg_write(ADDR_ENTRIES + 13'(4 * radio), 32'h0, RESP_OKAY);
      reg_write(ADDR_CONTROL, shadow_control | (32'h1 << radio), RESP_OKAY);
      send_symbol(symbol, COMPARE_NONE);
      source_queue.push_back({8'd0, 5'd0, 1'b1, 2'(radio), random32(), random32()});
      wait_drain();
      length_errors += 2;
      expect_counters(length_errors, dropped);
      reg_write(ADDR_CONTROL, shadow_control & ~(32'h1 << radio), RESP_OKAY);
      wait_status(shadow_control[2:0]);
      reg_write(ADDR_ENTRIES + 13'(4 * radio), entries, RESP_OKAY);
      reg_write(ADDR_CONTROL, shadow_control | (32'h1 << radio), RESP_OKAY);
      send_symbol(symbol, COMPARE_FULL);
      wait_drain();

      $display("[%0d] radio %0d stopped and started while radio %0d runs", cycle, radio, other);
      if (other != radio)
        for (int n = 0; n < symbol_count; n++)
          if (symbol_radio[n] == other && symbol_passes[n] > 0)
            send_symbol(n, COMPARE_FULL);
      reg_write(ADDR_CONTROL, shadow_control & ~(32'h1 << radio), RESP_OKAY);
      send_symbol(symbol, COMPARE_NONE);
      target = source_target();
      if (other != radio)
        for (int n = 0; n < symbol_count; n++)
          if (symbol_radio[n] == other && symbol_passes[n] > 0)
            send_symbol(n, COMPARE_FULL);
      wait_source(target);
      reg_write(ADDR_CONTROL, shadow_control | (32'h1 << radio), RESP_OKAY);
      send_symbol(symbol, COMPARE_FULL);
      wait_drain();
      dropped++;
      expect_counters(length_errors, dropped);

      $display("[%0d] unequal symbol rates", cycle);
      for (int round = 0; round < 2; round++) begin
        send_symbol(symbol, COMPARE_FULL);
        for (int n = 0; n < symbol_count; n++)
          if (symbol_passes[n] > 0 && symbol_radio[n] != radio) begin
            send_symbol(n, COMPARE_FULL);
            send_symbol(n, COMPARE_FULL);
          end
      end
      wait_drain();
      expect_counters(length_errors, dropped);

      $display("[%0d] counters clear on write", cycle);
      reg_write(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY);
      check_irq(1'b0);
      reg_write(ADDR_IRQ_ENABLE, 32'h1, RESP_OKAY);
      check_irq(shadow_irq_status[0]);
      reg_write(ADDR_IRQ_STATUS, 32'h1, RESP_OKAY);
      reg_write(ADDR_LENGTH_ERRORS, 32'hFFFF_FFFF, RESP_OKAY);
      reg_write(ADDR_DROPPED_SYMBOLS, 32'h1, RESP_OKAY);
      check_irq(1'b0);
      check_registers();

      // Send one-beat symbols of the reserved radio code past the top of the count
      $display("[%0d] DROPPED_SYMBOLS saturates", cycle);
      for (int n = 0; n < 65537; n++)
        source_queue.push_back({8'd0, 5'd0, 1'b1, 2'd3, random32(), random32()});
      wait_drain();
      expect_counters(int'(shadow_length_errors), 65537);
      reg_write(ADDR_DROPPED_SYMBOLS, 32'h0, RESP_OKAY);
      wait_status(shadow_control[2:0]);
      check_quiet();
      stop_in_traffic();
    endtask

    // Core reset in mid-traffic, then the port accesses in the first cycle after it
    task core_reset_in_traffic(input bit with_fabric);
      int id;
      int first_id;
      int symbol;
      logic [31:0] value;
      $display("[%0d] %s reset in mid-traffic", cycle, with_fabric ? "both" : "core");
      send_all();
      wait_output(longint'(expect_queue.size() / 3));
      #0.23;
      rst_n = 1'b0;
      if (with_fabric) begin
        hresetn = 1'b0;
        junk_in_reset = 1'b1;
      end
      sink_discard = 1'b1;
      forget_expected();
      source_abort();
      if (!with_fabric) begin
        repeat (8) @(posedge hclk);
        id = post_read(ADDR_ID);
        ahb_wait(id);
        check_resp(id, RESP_OKAY);
        if (request_rdata[id] !== ID_VALUE)
          fail("ID read wrong during core reset");
        id = ahb_post(KIND_READ, ADDR_ID, '0, HSIZE_HALF, HBURST_SINGLE);
        ahb_wait(id);
        check_resp(id, RESP_ERROR);
        reg_read(ADDR_ID + 13'h2, RESP_ERROR, value);
        reg_read(ADDR_CONTROL, RESP_ERROR, value);
      end
      #(reset_length_ns);
      junk_in_reset = 1'b0;

      // Offer a whole symbol from the first cycle on. The radios are off after the reset, so it must be dropped.
      symbol = first_symbol_of(symbol_radio[longest_symbol()]);
      send_symbol(symbol, COMPARE_NONE);
      fork
        release_core();
        if (with_fabric)
          release_fabric();
      join
      sink_discard = 1'b0;
      first_id = post_write(ADDR_IRQ_ENABLE, 32'h1);
      ahb_wait(first_id);
      if (request_resp[first_id] != RESP_OKAY && request_resp[first_id] != RESP_ERROR)
        fail("access in the first cycle after reset lost");
      $display("[%0d] access in the first cycle after reset: %s", cycle, resp_name(request_resp[first_id]));
      reset_core_shadow();
      if (request_resp[first_id] == RESP_OKAY)
        shadow_irq_enable = 32'h1;
      wait_drain();
      wait_core_ready();
      shadow_dropped = 32'h1;
      check_registers();
      reg_check(ADDR_STATUS, 32'h0);
      check_tables();

      // Configure the registers again and replay, since the tables keep their contents
      reg_write(ADDR_DROPPED_SYMBOLS, 32'h0, RESP_OKAY);
      reg_write(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY);
      load_config(1'b0);
      send_all();
      wait_drain();
    endtask

    // Reset the fabric in mid-traffic while the core carries on
    task fabric_reset_in_traffic();
      int first_id;
      $display("[%0d] fabric reset in mid-traffic", cycle);
      send_all();
      wait_output(longint'(expect_queue.size() / 3));
      #0.41;
      hresetn = 1'b0;
      junk_in_reset = 1'b1;
      hold_resets(1'b0, 1'b1);
      release_fabric();
      first_id = post_read(ADDR_CONTROL);
      ahb_wait(first_id);
      $display("[%0d] access in the first cycle after reset: %s", cycle, resp_name(request_resp[first_id]));
      if (request_resp[first_id] == RESP_OKAY && request_rdata[first_id] !== shadow_control)
        fail($sformatf("first read after fabric reset gave %08h, CONTROL is %08h", request_rdata[first_id],
                       shadow_control));
      if (request_resp[first_id] != RESP_OKAY && request_resp[first_id] != RESP_ERROR)
        fail("access in the first cycle after reset lost");
      wait_drain();
      check_registers();
    endtask

    // Poll until the core side answers again
    task wait_core_ready();
      int id;
      for (int poll = 0; poll < 100; poll++) begin
        id = post_read(ADDR_CONTROL);
        ahb_wait(id);
        if (request_resp[id] == RESP_OKAY)
          return;
        repeat (4) @(posedge hclk);
      end
      fail("core side never answers after its reset");
    endtask

    // Length in clk and hclk cycles of one register write through the crossing
    task measure_transfer(output int core_cycles, output int fabric_cycles);
      longint core_start;
      longint fabric_start;
      int id;
      id = post_write(ADDR_ENTRIES + 13'h8, 32'h3);
      do @(posedge hclk); while (!request_started[id]);
      core_start = cycle;
      fabric_start = hcycle;
      ahb_wait(id);
      core_cycles = int'(cycle - core_start);
      fabric_cycles = int'(hcycle - fabric_start);
      apply_write(ADDR_ENTRIES + 13'h8, 32'h3);
      $display("[%0d] one write through the crossing takes %0d clk or %0d hclk cycles", cycle, core_cycles,
               fabric_cycles);
    endtask

    // Assert a reset in each cycle of a transfer, with the radios stopped
    task reset_sweep(input bit core, input bit fabric);
      int core_cycles;
      int fabric_cycles;
      int steps;
      int id;
      int first_id;
      bit write;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] first_value;
      logic [31:0] value;
      logic [12:0] target;
      logic [12:0] other;
      measure_transfer(core_cycles, fabric_cycles);
      steps = fabric ? fabric_cycles + 3 : core_cycles + 3;
      other = ADDR_ENTRIES + 13'h4;
      $display("[%0d] reset of %s in each of %0d cycles around a transfer", cycle,
               core && fabric ? "both domains" : core ? "the core" : "the fabric", fabric ? steps : steps + 8);
      // Start a core reset up to eight cycles ahead of the address phase, because the slave sees it late.
      for (int step = fabric ? 0 : -8; step < steps; step++) begin
        write = (step & 1) == 0;
        old_value = 32'h0000_0100 | 32'(step & 8'hFF);
        new_value = 32'h0000_2A00 | 32'(step & 8'hFF);
        first_value = 32'h0000_0040 | 32'(step & 8'hFF);

        // Alternate a register with a table entry, whose access in the core takes longer
        target = (!core && step % 4 >= 2) ? ru_address(2, 17) : ADDR_USER_RANGE + 13'h8;
        reg_write(target, old_value, RESP_OKAY);
        reg_write(other, 32'h11, RESP_OKAY);

        // Start the transfer and hit it with the reset
        if (step < 0) begin
          @(posedge clk);
          #0.3;
          fork
            pulse_resets(core, fabric, 1'b0);
          join_none
          repeat (-step) @(posedge clk);
          id = write ? post_write(target, new_value) : post_read(target);
        end else begin
          id = write ? post_write(target, new_value) : post_read(target);
          do @(posedge hclk); while (!request_started[id]);
          if (fabric)
            repeat (step) @(posedge hclk);
          else
            repeat (step) @(posedge clk);
          #0.3;
          fork
            pulse_resets(core, fabric, step % 3 == 0);
          join_none
        end
        #0.1;
        wait (rst_n === 1'b1 && hresetn === 1'b1);

        // Access in the first cycle after the reset ends
        first_id = write ? post_read(other) : post_write(other, first_value);
        ahb_wait(id);
        ahb_wait(first_id);
        if (request_resp[first_id] != RESP_OKAY && request_resp[first_id] != RESP_ERROR)
          fail("access in the first cycle after reset lost");
        if (!fabric && request_resp[id] != RESP_OKAY && request_resp[id] != RESP_ERROR)
          fail("transfer cut by core reset got no response");
        if (!write && request_resp[id] == RESP_OKAY && request_rdata[id] !== old_value)
          fail($sformatf("read cut by reset gave %08h, expected %08h", request_rdata[id], old_value));
        if (core) begin
          reset_core_shadow();
          wait_core_ready();
        end else begin
          reg_read(target, RESP_OKAY, value);
          if (value !== old_value && !(write && value === new_value))
            fail($sformatf("register after a write cut by fabric reset is %08h, expected %08h or %08h", value,
                           old_value, new_value));
          apply_write(target, value);
          shadow_entries[1] = 32'h11;
        end
        if (write) begin
          if (request_resp[first_id] == RESP_OKAY && request_rdata[first_id] !== shadow_entries[1])
            fail($sformatf("first read after reset gave %08h, expected %08h", request_rdata[first_id],
                           shadow_entries[1]));
        end else if (request_resp[first_id] == RESP_OKAY) begin
          apply_write(other, first_value);
        end
        check_registers();
      end
    endtask

    // Leave random activity on every port and reset both domains
    task random_activity_then_reset();
      logic [12:0] address;
      int ids [$];
      $display("[%0d] random activity, then both resets", cycle);
      sink_discard = 1'b1;
      ready_percent = 70;
      for (int n = 0; n < 60; n++) begin
        address = 1'(random32()) ? ru_address(random_below(3), random_below(256)) : 13'(4 * random_below(16));
        if (1'(random32()))
          ids.push_back(post_write(address, random32()));
        else
          ids.push_back(post_read(address));
      end
      for (int n = 0; n < 600; n++)
        source_queue.push_back({8'(random_below(3) == 0 ? 2 : 0), 5'd0, random_below(40) == 0,
                                2'(random_below(4)), random32(), random32()});
      repeat (500) @(negedge clk);
      #0.17;
      rst_n = 1'b0;
      hresetn = 1'b0;
      source_abort();

      // A master in reset drops the transfers it has not started.
      while (request_queue.size() > 0)
        request_resp[request_queue.pop_front()] = RESP_ABORTED;
      hold_resets(1'b1, 1'b1);
      fork
        release_core();
        release_fabric();
      join
      ready_percent = 100;
      settle();
      sink_discard = 1'b0;
      foreach (ids[n])
        if (request_resp[ids[n]] == RESP_PENDING)
          ahb_wait(ids[n]);
      reset_core_shadow();
      forget_tables();
      check_registers();
      load_config(1'b1);
      send_all();
      wait_drain();
    endtask

    task run_reset(input bit core, input bit fabric);
      load_case(case_name);
      load_config(1'b1);
      segment_case();
      send_all();
      wait_drain();
      if (core && fabric) begin
        random_activity_then_reset();
        core_reset_in_traffic(1'b1);
        core_reset_in_traffic(1'b0);
        fabric_reset_in_traffic();

        // Overlapping resets, each at its minimum length
        $display("[%0d] resets overlapping", cycle);
        send_all();
        wait_output(longint'(expect_queue.size() / 2));
        rst_n = 1'b0;
        sink_discard = 1'b1;
        forget_expected();
        source_abort();
        #3.3;
        hresetn = 1'b0;
        #(reset_length_ns - 3.3);
        rst_n = 1'b1;
        #3.3;
        release_fabric();
        settle();
        sink_discard = 1'b0;
        reset_core_shadow();
        check_registers();
        load_config(1'b0);
        send_all();
        wait_drain();
      end else if (core) begin
        core_reset_in_traffic(1'b0);
      end else begin
        fabric_reset_in_traffic();
      end

      // Sweep over the cycles of a transfer with the radios stopped
      reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
      wait_status(3'b000);
      reset_sweep(core, fabric);
      if (core && fabric) begin
        reset_sweep(1'b1, 1'b0);
        reset_sweep(1'b0, 1'b1);
      end

      // Reset the core in test mode
      // test_mode bypasses every reset synchronizer. It stays high for the traffic below, so that a fault
      // in a bypass shows at the ports.
      if (core && !fabric) begin
        $display("[%0d] core reset with test_mode high", cycle);
        test_mode = 1'b1;
        pulse_resets(1'b1, 1'b0, 1'b0);
        reset_core_shadow();
        wait_core_ready();
      end

      // Traffic once more after the last reset
      reset_core_shadow();
      for (int radio = 0; radio < 3; radio++) begin
        reg_write(ADDR_USER_RANGE + 13'(4 * radio), 32'h0, RESP_OKAY);
        reg_write(ADDR_ENTRIES + 13'(4 * radio), 32'h0, RESP_OKAY);
      end
      reg_write(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY);
      reg_write(ADDR_IRQ_STATUS, 32'h1, RESP_OKAY);
      reg_write(ADDR_LENGTH_ERRORS, 32'h0, RESP_OKAY);
      reg_write(ADDR_DROPPED_SYMBOLS, 32'h0, RESP_OKAY);
      load_config(1'b0);
      send_all();
      wait_drain();
      check_registers();
      check_tables();
      wait_status(shadow_control[2:0]);
      check_quiet();
      test_mode = 1'b0;
    endtask

    // Overrun monitor run

    // Offer symbols at given cycles, each behind the ones before it
    // A negative time offers the symbol that many cycles after the source has run dry.
    longint play_start;

    task play(input int symbols [$], input longint at [$]);
      longint start;
      start = play_start;
      foreach (symbols[n]) begin
        if (at[n] < 0) begin
          while (source_queue.size() > 0 || source_have)
            @(negedge clk);
          repeat (-at[n]) @(negedge clk);
        end else begin
          while (cycle < start + at[n])
            @(negedge clk);
        end
        send_symbol(symbols[n], COMPARE_FULL);
      end
    endtask

    function void push_short(input int radio, input int count);
      for (int n = 0; n < count; n++)
        source_queue.push_back({8'd0, 5'd0, 1'b1, 2'(radio), random32(), random32()});
    endfunction

    // Push part of one symbol, ending it if asked
    function void push_part(input int radio, input int count, input bit last);
      for (int n = 0; n < count; n++)
        source_queue.push_back({8'd0, 5'd0, last && n == count - 1, 2'(radio), random32(), random32()});
    endfunction

    task wait_quiet();
      wait_drain();
      repeat (40) @(negedge clk);
    endtask

    // Require overruns, or none, since the last mark
    longint claim_sure;
    longint claim_all;

    function void mark_events();
      claim_sure = monitor_sure_events;
      claim_all = monitor_events;
    endfunction

    task claim(input string label, input bit flags);
      longint sure;
      longint all;
      sure = monitor_sure_events - claim_sure;
      all = monitor_events - claim_all;
      $display("[%0d] %s: %0d overruns%s", cycle, label, sure, flags ? ", must flag" : ", must not flag");
      if (flags && sure == 0)
        fail($sformatf("%s: no overrun", label));
      if (!flags && all != 0)
        fail($sformatf("%s: %0d overruns", label, all));
    endtask

    task clear_overruns();
      reg_write(ADDR_OVERRUNS, 32'h0, RESP_OKAY);
      reg_write(ADDR_IRQ_STATUS, 32'h2, RESP_OKAY);
      reg_check(ADDR_OVERRUNS, '0);
      reg_check(ADDR_IRQ_STATUS, shadow_irq_status);
    endtask

    task configure(input string name, input bit no_entries);
      reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
      wait_status(3'b000);
      load_case(name);
      load_config(1'b1);
      segment_case();
      if (no_entries) begin
        reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
        for (int radio = 0; radio < 3; radio++)
          reg_write(ADDR_ENTRIES + 13'(4 * radio), 32'h0, RESP_OKAY);
        reg_write(ADDR_CONTROL, 32'h7, RESP_OKAY);
      end
      reg_write(ADDR_LENGTH_ERRORS, 32'h0, RESP_OKAY);
      reg_write(ADDR_DROPPED_SYMBOLS, 32'h0, RESP_OKAY);
      reg_write(ADDR_IRQ_STATUS, 32'h3, RESP_OKAY);
      reg_write(ADDR_IRQ_ENABLE, 32'h3, RESP_OKAY);
      shadow_irq_status = '0;
    endtask

    // Poll STATUS until a radio reads stopped, whatever the others do
    task wait_stopped(input int radio);
      logic [31:0] value;
      for (int poll = 0; poll < 400; poll++) begin
        reg_read(ADDR_STATUS, RESP_OKAY, value);
        if (!value[radio])
          return;
        repeat (20) @(posedge hclk);
      end
      fail($sformatf("STATUS shows radio %0d running after its stop", radio));
    endtask

    // Close every interval between scenarios, because a radio left without symbols keeps counting
    task restart_intervals();
      wait_quiet();
      reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
      wait_status(3'b000);
      reg_write(ADDR_CONTROL, 32'h7, RESP_OKAY);
    endtask

    // Registers of the monitor
    task overrun_registers();
      int ids [$];
      $display("[%0d] overrun registers: reset values, fields and ERROR cases", cycle);
      check_registers();
      reg_write(ADDR_OVERRUN_LIMIT, 32'hFFFF_A5C3, RESP_OKAY);
      reg_check(ADDR_OVERRUN_LIMIT, 32'h0000_A5C3);
      reg_write(ADDR_OVERRUN_LIMIT, 32'h0001_0000, RESP_OKAY);
      reg_check(ADDR_OVERRUN_LIMIT, 32'h0);
      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFE, RESP_OKAY);
      reg_write(ADDR_OVERRUNS, 32'hFFFF_FFFF, RESP_OKAY);
      reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, RESP_OKAY);
      check_registers();
      check_irq(1'b0);
      reg_write(ADDR_OVERRUN_LIMIT, 32'(LIMIT_RESET), RESP_OKAY);
      reg_write(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY);
      for (int target = 0; target < 2; target++) begin
        for (int size = 0; size < 8; size++) begin
          for (int offset = 0; offset < 4; offset++) begin
            if (size == int'(HSIZE_WORD) && offset == 0)
              continue;
            ids.push_back(ahb_post(KIND_READ, (target ? ADDR_OVERRUN_LIMIT : ADDR_OVERRUNS) + 13'(offset), '0,
                                   3'(size), HBURST_SINGLE));
            ids.push_back(ahb_post(KIND_WRITE, (target ? ADDR_OVERRUN_LIMIT : ADDR_OVERRUNS) + 13'(offset),
                                   random32(), 3'(size), HBURST_SINGLE));
          end
        end
      end
      foreach (ids[n]) begin
        ahb_wait(ids[n]);
        check_resp(ids[n], RESP_ERROR);
      end
      check_registers();
    endtask

    // Limits, the interrupt, overruns in one cycle, saturation and clears, with one-beat symbols
    // Every radio has ENTRIES 0, so each one-beat symbol is a length error. A long symbol of code 3
    // keeps the stream busy without opening an interval, and as one symbol it ends none.
    task overrun_limits();
      longint sure_mark;
      longint same;
      int length_errors;
      int dropped;
      int count;
      int limit;
      int last_cycle;
      int id;
      configure("tables", 1'b1);
      length_errors = 0;
      dropped = 0;

      $display("[%0d] limit 0: every interval overruns in its opening cycle", cycle);
      reg_write(ADDR_OVERRUN_LIMIT, 32'h0, RESP_OKAY);
      sure_mark = monitor_sure_events;
      push_short(0, 1);
      push_short(1, 2);
      push_short(3, 3);
      push_short(2, 1);
      wait_quiet();
      length_errors += 4;
      dropped += 3;
      if (monitor_sure_events - sure_mark != 4)
        fail($sformatf("limit 0: four openings gave %0d overruns in the model", monitor_sure_events - sure_mark));
      shadow_irq_status = 32'h1;
      expect_counters(length_errors, dropped);

      $display("[%0d] interrupt and its enable", cycle);
      shadow_irq_status = 32'h1;
      reg_write(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY);
      check_irq(1'b0);
      reg_write(ADDR_IRQ_ENABLE, 32'h2, RESP_OKAY);
      check_irq(1'b0);
      reg_write(ADDR_IRQ_STATUS, 32'h2, RESP_OKAY);
      check_irq(1'b0);
      reg_check(ADDR_IRQ_STATUS, shadow_irq_status);
      reg_write(ADDR_IRQ_ENABLE, 32'h1, RESP_OKAY);
      check_irq(1'b1);
      reg_write(ADDR_IRQ_STATUS, 32'h1, RESP_OKAY);
      check_irq(1'b0);
      reg_write(ADDR_OVERRUNS, 32'h1234_5678, RESP_OKAY);
      reg_write(ADDR_IRQ_ENABLE, 32'h3, RESP_OKAY);
      expect_counters(length_errors, dropped);

      $display("[%0d] three radios overrun in one cycle", cycle);
      limit = 60;
      sure_mark = monitor_sure_events;
      for (int radio = 0; radio < 3; radio++) begin
        count = radio == 0 ? 0 : monitor_intervals[0][0].count;
        reg_write(ADDR_OVERRUN_LIMIT, 32'(limit - count), RESP_OKAY);
        push_short(radio, 1);
        wait_quiet();
      end
      push_part(3, 80, 1'b1);
      wait_quiet();
      length_errors += 3;
      dropped += 1;
      same = 0;
      for (int n = event_early.size() - 2; n >= 0 && n >= event_early.size() - 3; n--)
        if (event_early[n] == event_early[event_early.size() - 1] && event_sure[n])
          same++;
      shadow_irq_status = 32'h1;
      $display("[%0d] %0d overruns, %0d of them in the cycle of another", cycle, monitor_sure_events - sure_mark, same);
      if (monitor_sure_events - sure_mark != 3 || same != 2)
        fail("the three radios did not overrun in one cycle");
      expect_counters(length_errors, dropped);
      check_irq(1'b0);

      $display("[%0d] radio stopped during an interval", cycle);
      reg_write(ADDR_OVERRUN_LIMIT, 32'd100, RESP_OKAY);
      mark_events();
      sure_mark = monitor_sure_events;
      push_short(0, 1);
      push_part(3, 20, 1'b0);
      wait_quiet();
      reg_write(ADDR_CONTROL, 32'h6, RESP_OKAY);
      push_part(3, 200, 1'b1);
      wait_quiet();
      claim("stopped radio", 1'b0);
      reg_write(ADDR_OVERRUN_LIMIT, 32'd10, RESP_OKAY);
      reg_write(ADDR_CONTROL, 32'h7, RESP_OKAY);
      push_short(0, 1);
      push_part(3, 30, 1'b0);
      wait_quiet();
      reg_write(ADDR_CONTROL, 32'h6, RESP_OKAY);
      push_part(3, 30, 1'b1);
      wait_quiet();
      length_errors += 2;
      dropped += 2;
      claim("overrun before the stop", 1'b1);
      shadow_irq_status = 32'h1;
      expect_counters(length_errors, dropped);
      reg_write(ADDR_CONTROL, 32'h7, RESP_OKAY);

      // Open radio A's interval at the largest limit and write limit 0 while it is open
      $display("[%0d] limit 65535 with 2000 busy cycles, then saturation with an overrun and a length error in each cycle",
               cycle);
      clear_overruns();
      reg_write(ADDR_OVERRUN_LIMIT, 32'hFFFF, RESP_OKAY);
      mark_events();
      push_short(0, 1);
      wait_quiet();
      reg_write(ADDR_OVERRUN_LIMIT, 32'h0, RESP_OKAY);
      push_part(3, 2000, 1'b1);
      wait_quiet();
      length_errors += 1;
      dropped += 1;
      $display("[%0d] radio A interval at %0d busy cycles", cycle, monitor_intervals[0][0].count);
      claim("limit 65535", 1'b0);
      expect_counters(length_errors, dropped);

      // Open radio B at limit 0 in every cycle until OVERRUNS saturates
      push_short(1, 65534);
      wait_quiet();
      length_errors += 65534;
      expect_counters(length_errors, dropped);
      push_short(1, 3);
      wait_quiet();
      length_errors += 3;
      expect_counters(length_errors, dropped);
      reg_write(ADDR_IRQ_STATUS, 32'h2, RESP_OKAY);
      reg_check(ADDR_IRQ_STATUS, 32'h1);
      push_short(2, 1);
      wait_quiet();
      length_errors += 1;
      expect_counters(length_errors, dropped);
      reg_check(ADDR_OVERRUNS, 32'(COUNT_TOP));

      // Clear and write of 1 to IRQ_STATUS[1] while every cycle overruns
      $display("[%0d] counter clear, IRQ_STATUS write and limit write during overruns", cycle);
      for (int round = 0; round < 3; round++) begin
        push_short(round, 400);
        repeat (50) @(negedge clk);
        case (round)
          0: id = post_write(ADDR_OVERRUNS, 32'h0);
          1: id = post_write(ADDR_IRQ_STATUS, 32'h2);
          default: id = post_write(ADDR_OVERRUN_LIMIT, 32'h1);
        endcase
        ahb_wait(id);
        check_resp(id, RESP_OKAY);
        apply_write(request_address[id], request_data[id]);
        wait_quiet();
        length_errors += 400;
        $display("[%0d] write to 0x%03h during overruns done", cycle, request_address[id]);
        expect_counters(length_errors, dropped);
      end
      reg_write(ADDR_OVERRUN_LIMIT, 32'(LIMIT_RESET), RESP_OKAY);
      reg_write(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY);
      check_registers();
    endtask

    // Resets in mid-interval and an access in the first cycle after each
    task overrun_resets();
      int first_id;
      int low;
      int high;
      for (int kind = 0; kind < 3; kind++) begin
        configure("tables", 1'b1);
        reg_write(ADDR_OVERRUN_LIMIT, 32'd300, RESP_OKAY);
        reg_write(ADDR_IRQ_ENABLE, 32'h2, RESP_OKAY);
        push_short(0, 1);
        push_part(3, 100, 1'b0);
        wait_quiet();
        $display("[%0d] %s reset with radio A's interval at %0d of 301 busy cycles", cycle,
                 kind == 0 ? "core" : kind == 1 ? "fabric" : "both", monitor_intervals[0][0].count);
        mark_events();
        push_part(3, 400, 1'b1);
        repeat (60) @(negedge clk);
        #0.23;
        if (kind != 1)
          rst_n = 1'b0;
        if (kind != 0) begin
          hresetn = 1'b0;
          junk_in_reset = 1'b1;
        end
        if (kind != 1)
          source_abort();
        #(reset_length_ns);
        junk_in_reset = 1'b0;
        if (kind == 1) begin
          wait_quiet();
          if (ahb_irq !== 1'b0)
            fail("ahb_irq high while the fabric side is in reset");
        end
        fork
          if (kind != 1)
            release_core();
          if (kind != 0)
            release_fabric();
        join
        first_id = post_read(ADDR_OVERRUNS);
        ahb_wait(first_id);
        $display("[%0d] OVERRUNS read in the first cycle after the reset: %s %08h", cycle,
                 resp_name(request_resp[first_id]), request_rdata[first_id]);
        if (request_resp[first_id] != RESP_OKAY && request_resp[first_id] != RESP_ERROR)
          fail("access in the first cycle after reset lost");
        if (request_resp[first_id] == RESP_OKAY) begin
          overrun_range(request_start_cycle[first_id], request_end_cycle[first_id], low, high);
          if (int'(request_rdata[first_id]) < low || int'(request_rdata[first_id]) > high)
            fail($sformatf("OVERRUNS read %08h after the reset, allowed %0d to %0d", request_rdata[first_id], low, high));
        end
        if (kind == 1) begin
          wait_drain();
          claim("interval kept through the fabric reset", 1'b1);
          shadow_dropped = 32'd1;
          shadow_length_errors = 32'd1;
          shadow_irq_status = 32'h1;
          check_irq(1'b0);
          check_registers();
        end else begin
          wait_core_ready();
          reset_core_shadow();
          check_registers();
          reg_write(ADDR_CONTROL, 32'h7, RESP_OKAY);
          mark_events();
          push_part(3, 400, 1'b1);
          wait_quiet();
          claim("interval closed by the core reset", 1'b0);
          shadow_dropped = 32'd1;
          check_registers();
          check_tables();
        end
      end
    endtask

    // Stop a radio, rewrite its tables and start it again while the others run
    task overrun_restart();
      int symbol_a;
      int symbol_b;
      int symbol_c;
      int pairs;
      logic [31:0] saved;
      configure("tables", 1'b0);
      symbol_a = first_symbol_of(0);
      symbol_b = first_symbol_of(1);
      symbol_c = first_symbol_of(2);
      $display("[%0d] radio A stopped, rewritten and restarted while radios B and C run", cycle);
      mark_events();
      send_symbol(symbol_a, COMPARE_FULL);
      send_symbol(symbol_b, COMPARE_FULL);
      send_symbol(symbol_c, COMPARE_FULL);
      wait_source(source_target());
      reg_write(ADDR_CONTROL, 32'h6, RESP_OKAY);
      pairs = 3;
      for (int n = 0; n < pairs; n++) begin
        send_symbol(symbol_b, COMPARE_FULL);
        send_symbol(symbol_c, COMPARE_FULL);
      end
      wait_stopped(0);
      saved = shadow_ru[0][0];
      reg_write(ru_address(0, 0), saved ^ 32'h0000_0008, RESP_OKAY);
      reg_write(ru_address(0, 0), saved, RESP_OKAY);
      wait_drain();
      $display("[%0d] %0d pairs of radio B and C symbols sent while radio A was stopped", cycle, pairs);
      reg_write(ADDR_CONTROL, 32'h7, RESP_OKAY);
      send_symbol(symbol_a, COMPARE_FULL);
      send_symbol(symbol_b, COMPARE_FULL);
      send_symbol(symbol_c, COMPARE_FULL);
      wait_quiet();
      claim("stop, rewrite and restart", 1'b0);
      expect_counters(0, 0);
      check_tables();
    endtask

    // Play a timeline whose last symbol closes the radio A interval under test, then cut it short
    // The last symbol is not mapped: once its first beat is taken and every earlier beat has left,
    // the source stops and a core reset clears the block, which saves its write and passes.
    task play_and_cut(input int symbols [$], input longint at [$]);
      int closing;
      longint first_beat;
      closing = symbols.pop_back();
      play(symbols, at);
      if (at[at.size() - 1] < 0) begin
        while (source_queue.size() > 0 || source_have)
          @(negedge clk);
        repeat (-at[at.size() - 1]) @(negedge clk);
      end else begin
        while (cycle < play_start + at[at.size() - 1])
          @(negedge clk);
      end
      first_beat = source_target();
      send_symbol(closing, COMPARE_NONE);
      wait_source(first_beat + 1);

      // Stop the source just after a clk edge, so that the model and the block see the same beats
      @(posedge clk);
      #0.1;
      source_abort();
      while (expect_queue.size() > 0)
        @(negedge clk);
      repeat (40) @(negedge clk);
      $display("[%0d] radio A interval closed after %0d busy cycles%s; source stopped, block reset", cycle,
               closed_count[0], closed_overran[0] ? ", overran" : "");
    endtask

    task cut_reset();
      expect_counters(0, 0);
      rst_n = 1'b0;
      #(reset_length_ns);
      release_core();
      wait_core_ready();
      reset_core_shadow();
      load_config(1'b0);
      reg_write(ADDR_IRQ_ENABLE, 32'h3, RESP_OKAY);
      check_registers();
    endtask

    // Write only what differs from the tables in place, for a case that shares them
    task load_changes(input string name);
      int count;
      logic [12:0] address;
      logic [31:0] data;
      reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
      wait_status(3'b000);
      load_case(name);
      count = 0;
      for (int line = 0; line < ahb_count; line++) begin
        address = ahb_file[line][44:32];
        data = ahb_file[line][31:0];
        if (address == ADDR_CONTROL || address == ADDR_IRQ_ENABLE || shadow_holds(address, data))
          continue;
        reg_write(address, data, RESP_OKAY);
        count++;
      end
      reg_write(ADDR_CONTROL, ahb_file[ahb_count - 1][31:0], RESP_OKAY);
      segment_case();
      $display("[%0d] case %s: %0d writes differ from the tables in place", cycle, name, count);
    endtask

    // Guard-interval mix and an idle gap with the workload's tables
    // Radio A every 16,000 cycles and radios B and C every 13,600 put two radio B and C symbols
    // into radio A's first interval. A gap of 4,000 idle cycles then makes the second interval
    // longer than 13,600 cycles, of which the busy cycles stay below it.
    task overrun_paced();
      int a;
      int b;
      int c;
      configure("workload", 1'b0);
      a = nth_symbol_of(0, 0);
      b = nth_symbol_of(1, 0);
      c = nth_symbol_of(2, 0);
      $display("[%0d] guard-interval mix: radio A every 16000 cycles, radios B and C every 13600, then an idle gap",
               cycle);
      mark_events();
      play_start = cycle;
      play_and_cut('{a, b, c, b, c, a, b, c, a}, '{0, 100, 100, 13700, 13700, 16000, 16000, 16000, -4000});
      claim("guard-interval mix and idle gap", 1'b0);
      cut_reset();
    endtask

    // Probe tables and the BCC share, at full rate and paced at one set every 13,600 cycles
    // A flag case must overrun in the radio A interval closed by the last symbol, which is the
    // first interval after the block has filled.
    task overrun_probe(input string name, input bit flags, input int full_sets, input int paced_sets, input bit shared);
      int sets;
      int a;
      int b;
      int c;
      int symbols [$];
      longint at [$];
      if (shared)
        load_changes(name);
      else
        configure(name, 1'b0);
      reg_write(ADDR_IRQ_ENABLE, 32'h3, RESP_OKAY);
      a = nth_symbol_of(0, 0);
      b = nth_symbol_of(1, 0);
      c = nth_symbol_of(2, 0);
      for (int paced = 0; paced < 2; paced++) begin
        sets = paced ? paced_sets : full_sets;
        $display("[%0d] case %s %s, %0d sets", cycle, name, paced ? "paced at one set every 13600 cycles" : "at full rate",
                 sets);
        symbols.delete();
        at.delete();
        for (int set = 0; set < sets; set++) begin
          symbols.push_back(a);
          symbols.push_back(b);
          symbols.push_back(c);
          for (int n = 0; n < 3; n++)
            at.push_back(paced ? 13600 * set : 0);
        end
        symbols.push_back(a);
        at.push_back(paced ? 13600 * sets : 0);
        mark_events();
        play_start = cycle;
        play_and_cut(symbols, at);
        claim({name, paced ? " paced" : " at full rate"}, flags);
        if (flags && !closed_overran[0])
          fail($sformatf("%s: the last radio A interval, %0d busy cycles, did not overrun", name, closed_count[0]));
        cut_reset();
      end
    endtask

    task run_overrun();
      monitor_report = 1'b1;
      overrun_registers();
      overrun_limits();
      overrun_resets();
      overrun_restart();
      overrun_status();
      overrun_paced();
      overrun_probe("overrun_ru26_256", 1'b0, 1, 1, 1'b0);
      overrun_probe("overrun_ru26_224", 1'b0, 1, 1, 1'b1);
      overrun_probe("overrun_bcc_share", 1'b1, 2, 3, 1'b0);
      check_registers();
      wait_status(shadow_control[2:0]);
      check_quiet();
    endtask

    // STATUS[3] with one partition carrying the slow lane
    // Radio B carries one RU242 whose only user is a BCC stream on partition k, so partition k
    // finishes a pass last. The four partitions are alike, so the reads of STATUS polled from the
    // same clock phase must give the same sequence for every k.
    task overrun_status();
      bit busy_reads [4][$];
      int id;
      int beats;
      int polls;
      longint start;
      longint spacing;
      longint phase;
      $display("[%0d] STATUS[3] polled while partition k alone carries a BCC lane", cycle);
      reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
      wait_status(3'b000);
      reg_write(ADDR_USER_RANGE, 32'h0000_3F3F, RESP_OKAY);
      reg_write(ADDR_USER_RANGE + 13'h4, 32'h0000_0B08, RESP_OKAY);
      reg_write(ADDR_USER_RANGE + 13'h8, 32'h0000_3E3E, RESP_OKAY);
      for (int k = 0; k < 4; k++)
        reg_write(user_address(8 + k), 32'h9 | 32'(k) << 4, RESP_OKAY);
      reg_write(ADDR_ENTRIES + 13'h4, 32'h1, RESP_OKAY);
      sink_discard = 1'b1;
      polls = 14;
      @(posedge hclk);
      phase = cycle % 5;
      for (int offset = 0; offset < 3; offset++) begin
        for (int k = 0; k < 4; k++) begin
          busy_reads[k].delete();
          reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
          wait_status(3'b000);
          reg_write(ru_address(1, 0), 32'h0020_0003 | 32'(8 + k) << 15, RESP_OKAY);
          reg_write(ADDR_CONTROL, 32'h2, RESP_OKAY);
          beats = radio_symbol_beats(1);

          // Start from the same phase of clk and hclk, which repeats every five clk cycles
          do @(posedge hclk); while (cycle % 5 != phase);
          repeat (offset) @(negedge clk);
          start = cycle;
          for (int n = 0; n < beats; n++)
            source_queue.push_back({8'd0, 5'd0, n == beats - 1, 2'd1, random32(), random32()});
          for (int poll = 0; poll < polls; poll++) begin
            id = post_read(ADDR_STATUS);
            ahb_wait(id);
            check_resp(id, RESP_OKAY);
            busy_reads[k].push_back(request_rdata[id][3]);
          end
          spacing = (cycle - start) / polls;
          wait_drain();
        end
        $display("[%0d] phase %0d: STATUS[3] read 1 in %0d of %0d polls (%0d cycles apart) for partition 0",
                 cycle, offset, busy_reads[0].sum() with (int'(item)), polls, spacing);
        for (int k = 1; k < 4; k++)
          if (busy_reads[k] != busy_reads[0])
            fail($sformatf("STATUS[3] polled at phase %0d differs between partition 0 and partition %0d", offset, k));
      end
      sink_discard = 1'b0;
      reg_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
      wait_status(3'b000);
      reg_write(ADDR_ENTRIES + 13'h4, 32'h0, RESP_OKAY);
      for (int radio = 0; radio < 3; radio++)
        reg_write(ADDR_USER_RANGE + 13'(4 * radio), 32'h0, RESP_OKAY);
      expect_counters(0, 0);
    endtask
  endclass

  // Run selection
  bench_steps steps;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ldpc_sizes";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
    if (random_state == 0)
      random_state = 32'h1;
    case_name = test_name;
    if (test_name == "random")
      case_name = $sformatf("random%0d", seed);
    if (test_name == "reset_core" || test_name == "reset_fabric" || test_name == "reset_both" || test_name == "overrun")
      case_name = "tables";
    void'($value$plusargs("case=%s", case_name));
    reset_length_ns = 16.0 * hclk_period_ns;
    #0.01;
    if (40.0 * clk_period_ns > reset_length_ns)
      reset_length_ns = 40.0 * clk_period_ns;
    $display("[0] run %s, case %s, seed %0d, clk %0.3f ns, hclk %0.3f ns, resets %0.1f ns", test_name,
             case_name, seed, clk_period_ns, hclk_period_ns, reset_length_ns);
    if (test_name == "backpressure")
      ready_percent = 60;

    steps = new();
    steps.start_bench();
    case (test_name)
      "ldpc_sizes", "bcc_sizes", "mimo", "random": steps.run_case(case_name);
      "backpressure": steps.run_backpressure();
      "workload": steps.run_workload();
      "tables": steps.run_tables();
      "framing": steps.run_framing();
      "reset_core": steps.run_reset(1'b1, 1'b0);
      "reset_fabric": steps.run_reset(1'b0, 1'b1);
      "reset_both": steps.run_reset(1'b1, 1'b1);
      "overrun": steps.run_overrun();
      default: stop_run($sformatf("unknown run %s", test_name));
    endcase
    $display("[%0d] %0d precoder beats compared, %0d coded beats sent", cycle, sink_count, source_sent);
    if (!alone_done)
      stop_run("partition alone: the check did not finish");
    $display("BENCH PASS");
    $finish;
  end

endmodule

// Bit-to-tone mapper top level

module tone_mapper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,

  input  logic [63:0]  coded_data,
  input  logic [1:0]   coded_radio,
  input  logic         coded_last,
  input  logic         coded_valid,
  output logic         coded_ready,

  output logic         precoder_valid,
  input  logic         precoder_ready,
  output logic [7:0]   precoder_lane_valid,
  output logic [95:0]  precoder_i,
  output logic [95:0]  precoder_q,
  output logic [95:0]  precoder_tone,
  output logic [23:0]  precoder_stream,
  output logic [1:0]   precoder_radio,
  output logic         precoder_last,

  input  logic         ahb_hsel,
  input  logic [12:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq
);

  logic core_rst_n;
  logic fabric_rst_n;
  logic core_in_reset_h;
  logic core_state_known_h;
  logic fabric_in_reset_c;

  logic        request;
  logic [10:0] request_address;
  logic [31:0] request_data;
  logic        request_write;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        core_irq;

  logic [2:0]       radio_enable;
  logic [2:0][8:0]  radio_entries;
  logic [2:0]       parser_busy;
  logic [2:0]       queue_holding;
  logic [2:0]       scheduler_busy;
  logic             length_error;
  logic             dropped_symbol;
  logic [15:0]      overrun_limit;
  logic             overrun;

  logic [2:0]        table_request;
  logic [2:0][1:0]   table_select;
  logic [2:0][7:0]   table_index;
  logic [2:0]        table_write;
  logic [2:0][31:0]  table_write_data;
  logic [2:0]        table_grant;
  logic [2:0]        table_read_valid;
  logic [31:0]       table_read_data;

  logic        allocate_request;
  logic        allocate_whole;
  logic [1:0]  allocate_radio;
  logic        allocate_grant;
  logic [1:0]  allocate_half;
  logic        symbol_done;
  logic [1:0]  symbol_radio;
  logic [3:0]  symbol_halves;
  logic        head_valid;
  logic [1:0]  head_radio;
  logic [3:0]  head_halves;
  logic        head_pop;
  logic        head_empty;
  logic        scheduler_idle_next;

  logic        pass_push;
  logic [1:0]  pass_radio;
  logic        pass_slot;
  logic        pass_full;

  logic [3:0][1:0]   store_valid;
  logic [3:0][19:0]  store_addr;
  logic [3:0][127:0] store_data;

  logic [3:0]       job_valid;
  logic [3:0]       job_ready;
  logic [3:0]       job_last;
  logic [3:0]       job_buffer;
  logic [3:0]       job_active;
  logic [3:0][2:0]  job_ru;
  logic [3:0]       job_coding;
  logic [3:0][2:0]  job_modulation;
  logic [3:0][2:0]  job_iss;
  logic [3:0][9:0]  job_offset;
  logic [3:0][11:0] job_tone_base;

  logic [3:0]       point_valid;
  logic [3:0]       point_ready;
  logic [3:0][1:0]  point_lane_valid;
  logic [3:0][23:0] point_i;
  logic [3:0][23:0] point_q;
  logic [3:0][23:0] point_tone;
  logic [3:0]       point_last;
  logic [3:0][1:0]  status_released;
  logic [3:0]       status_idle;

  // Resets
  reset_control u_reset_control (
    .clk                (clk),
    .hclk               (hclk),
    .rst_n              (rst_n),
    .hresetn            (hresetn),
    .test_mode          (test_mode),
    .core_rst_n         (core_rst_n),
    .fabric_rst_n       (fabric_rst_n),
    .core_in_reset_h    (core_in_reset_h),
    .core_state_known_h (core_state_known_h),
    .fabric_in_reset_c  (fabric_in_reset_c)
  );

  // Register access
  ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .bus_rst_n        (hresetn),
    .fabric_rst_n     (fabric_rst_n),
    .core_in_reset    (core_in_reset_h),
    .core_state_known (core_state_known_h),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hready),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .core_irq         (core_irq),
    .request          (request),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_write    (request_write),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .response_error   (response_error)
  );

  register_file u_register_file (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .fabric_in_reset  (fabric_in_reset_c),
    .request          (request),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_write    (request_write),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .response_error   (response_error),
    .table_request    (table_request[2]),
    .table_select     (table_select[2]),
    .table_index      (table_index[2]),
    .table_write      (table_write[2]),
    .table_write_data (table_write_data[2]),
    .table_grant      (table_grant[2]),
    .table_read_valid (table_read_valid[2]),
    .table_read_data  (table_read_data),
    .radio_busy       (parser_busy | queue_holding | scheduler_busy),
    .length_error     (length_error),
    .dropped_symbol   (dropped_symbol),
    .overrun          (overrun),
    .partition_idle   (status_idle),
    .radio_enable     (radio_enable),
    .radio_entries    (radio_entries),
    .overrun_limit    (overrun_limit),
    .core_irq         (core_irq)
  );

  // Tables
  assign table_write[0] = 1'b0;
  assign table_write[1] = 1'b0;
  assign table_write_data[0] = 32'd0;
  assign table_write_data[1] = 32'd0;

  table_store u_table_store (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .request    (table_request),
    .select     (table_select),
    .index      (table_index),
    .write      (table_write),
    .write_data (table_write_data),
    .grant      (table_grant),
    .read_valid (table_read_valid),
    .read_data  (table_read_data)
  );

  // Coded bits into the partitions' buffers
  stream_parser u_stream_parser (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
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
    .radio_busy       (parser_busy),
    .length_error     (length_error),
    .dropped_symbol   (dropped_symbol),
    .table_request    (table_request[0]),
    .table_select     (table_select[0]),
    .table_index      (table_index[0]),
    .table_grant      (table_grant[0]),
    .table_read_valid (table_read_valid[0]),
    .table_read_data  (table_read_data),
    .store_valid      (store_valid),
    .store_addr       (store_addr),
    .store_data       (store_data)
  );

  symbol_queue u_symbol_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .allocate_request (allocate_request),
    .allocate_whole   (allocate_whole),
    .allocate_radio   (allocate_radio),
    .allocate_grant   (allocate_grant),
    .allocate_half    (allocate_half),
    .symbol_done      (symbol_done),
    .symbol_radio     (symbol_radio),
    .symbol_halves    (symbol_halves),
    .status_released  (status_released),
    .head_valid       (head_valid),
    .head_radio       (head_radio),
    .head_halves      (head_halves),
    .pop              (head_pop),
    .pop_empty        (head_empty),
    .idle_next        (scheduler_idle_next),
    .radio_holding    (queue_holding)
  );

  // Symbol period monitor
  overrun_monitor u_overrun_monitor (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .coded_valid  (coded_valid),
    .coded_ready  (coded_ready),
    .coded_radio  (coded_radio),
    .coded_last   (coded_last),
    .radio_enable (radio_enable),
    .limit        (overrun_limit),
    .overrun      (overrun)
  );

  // Descriptors to the partitions
  pass_scheduler u_pass_scheduler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .head_valid       (head_valid),
    .head_radio       (head_radio),
    .head_halves      (head_halves),
    .pop              (head_pop),
    .pop_empty        (head_empty),
    .idle_next        (scheduler_idle_next),
    .radio_entries    (radio_entries),
    .radio_busy       (scheduler_busy),
    .table_request    (table_request[1]),
    .table_select     (table_select[1]),
    .table_index      (table_index[1]),
    .table_grant      (table_grant[1]),
    .table_read_valid (table_read_valid[1]),
    .table_read_data  (table_read_data),
    .pass_push        (pass_push),
    .pass_radio       (pass_radio),
    .pass_slot        (pass_slot),
    .pass_full        (pass_full),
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
    .job_tone_base    (job_tone_base)
  );

  // Partitions
  tone_partition u_partition0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0]),
    .store_valid      (store_valid[0]),
    .store_addr       (store_addr[0]),
    .store_data       (store_data[0]),
    .job_valid        (job_valid[0]),
    .job_ready        (job_ready[0]),
    .job_last         (job_last[0]),
    .job_buffer       (job_buffer[0]),
    .job_active       (job_active[0]),
    .job_ru           (job_ru[0]),
    .job_coding       (job_coding[0]),
    .job_modulation   (job_modulation[0]),
    .job_iss          (job_iss[0]),
    .job_offset       (job_offset[0]),
    .job_tone_base    (job_tone_base[0]),
    .point_valid      (point_valid[0]),
    .point_ready      (point_ready[0]),
    .point_lane_valid (point_lane_valid[0]),
    .point_i          (point_i[0]),
    .point_q          (point_q[0]),
    .point_tone       (point_tone[0]),
    .point_last       (point_last[0]),
    .status_released  (status_released[0]),
    .status_idle      (status_idle[0])
  );

  tone_partition u_partition1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .store_valid      (store_valid[1]),
    .store_addr       (store_addr[1]),
    .store_data       (store_data[1]),
    .job_valid        (job_valid[1]),
    .job_ready        (job_ready[1]),
    .job_last         (job_last[1]),
    .job_buffer       (job_buffer[1]),
    .job_active       (job_active[1]),
    .job_ru           (job_ru[1]),
    .job_coding       (job_coding[1]),
    .job_modulation   (job_modulation[1]),
    .job_iss          (job_iss[1]),
    .job_offset       (job_offset[1]),
    .job_tone_base    (job_tone_base[1]),
    .point_valid      (point_valid[1]),
    .point_ready      (point_ready[1]),
    .point_lane_valid (point_lane_valid[1]),
    .point_i          (point_i[1]),
    .point_q          (point_q[1]),
    .point_tone       (point_tone[1]),
    .point_last       (point_last[1]),
    .status_released  (status_released[1]),
    .status_idle      (status_idle[1])
  );

  tone_partition u_partition2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .store_valid      (store_valid[2]),
    .store_addr       (store_addr[2]),
    .store_data       (store_data[2]),
    .job_valid        (job_valid[2]),
    .job_ready        (job_ready[2]),
    .job_last         (job_last[2]),
    .job_buffer       (job_buffer[2]),
    .job_active       (job_active[2]),
    .job_ru           (job_ru[2]),
    .job_coding       (job_coding[2]),
    .job_modulation   (job_modulation[2]),
    .job_iss          (job_iss[2]),
    .job_offset       (job_offset[2]),
    .job_tone_base    (job_tone_base[2]),
    .point_valid      (point_valid[2]),
    .point_ready      (point_ready[2]),
    .point_lane_valid (point_lane_valid[2]),
    .point_i          (point_i[2]),
    .point_q          (point_q[2]),
    .point_tone       (point_tone[2]),
    .point_last       (point_last[2]),
    .status_released  (status_released[2]),
    .status_idle      (status_idle[2])
  );

  tone_partition u_partition3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .store_valid      (store_valid[3]),
    .store_addr       (store_addr[3]),
    .store_data       (store_data[3]),
    .job_valid        (job_valid[3]),
    .job_ready        (job_ready[3]),
    .job_last         (job_last[3]),
    .job_buffer       (job_buffer[3]),
    .job_active       (job_active[3]),
    .job_ru           (job_ru[3]),
    .job_coding       (job_coding[3]),
    .job_modulation   (job_modulation[3]),
    .job_iss          (job_iss[3]),
    .job_offset       (job_offset[3]),
    .job_tone_base    (job_tone_base[3]),
    .point_valid      (point_valid[3]),
    .point_ready      (point_ready[3]),
    .point_lane_valid (point_lane_valid[3]),
    .point_i          (point_i[3]),
    .point_q          (point_q[3]),
    .point_tone       (point_tone[3]),
    .point_last       (point_last[3]),
    .status_released  (status_released[3]),
    .status_idle      (status_idle[3])
  );

  // Aligner to the precoder
  lane_aligner u_lane_aligner (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .pass_push           (pass_push),
    .pass_radio          (pass_radio),
    .pass_slot           (pass_slot),
    .pass_full           (pass_full),
    .point_valid         (point_valid),
    .point_ready         (point_ready),
    .point_lane_valid    (point_lane_valid),
    .point_i             (point_i),
    .point_q             (point_q),
    .point_tone          (point_tone),
    .point_last          (point_last),
    .precoder_valid      (precoder_valid),
    .precoder_ready      (precoder_ready),
    .precoder_lane_valid (precoder_lane_valid),
    .precoder_i          (precoder_i),
    .precoder_q          (precoder_q),
    .precoder_tone       (precoder_tone),
    .precoder_stream     (precoder_stream),
    .precoder_radio      (precoder_radio),
    .precoder_last       (precoder_last)
  );

  // Top scan chains
  // Scan stitching drives the top's own chains after synthesis.
  assign scan_out[35:32] = 4'd0;

endmodule

// Tone partition

module tone_partition (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [1:0]   store_valid,
  input  logic [19:0]  store_addr,
  input  logic [127:0] store_data,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_last,
  input  logic         job_buffer,
  input  logic         job_active,
  input  logic [2:0]   job_ru,
  input  logic         job_coding,
  input  logic [2:0]   job_modulation,
  input  logic [2:0]   job_iss,
  input  logic [9:0]   job_offset,
  input  logic [11:0]  job_tone_base,

  output logic         point_valid,
  input  logic         point_ready,
  output logic [1:0]   point_lane_valid,
  output logic [23:0]  point_i,
  output logic [23:0]  point_q,
  output logic [23:0]  point_tone,
  output logic         point_last,

  output logic [1:0]   status_released,
  output logic         status_idle
);

  localparam int QUEUE_DEPTH = 12;

  // Tie the scan outputs
  // Scan stitching replaces these ties after synthesis.
  assign scan_out = 8'd0;

  // Synchronize the reset
  logic rst_n_sync;
  logic reset;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  assign reset = !rst_n_sync;

  // Queue the descriptors
  logic        next_take;
  logic        next_valid;
  logic        next_last;
  logic        next_buffer;
  logic        next_active;
  logic        next_bcc;
  logic [2:0]  next_modulation;
  logic [2:0]  next_half;
  logic        next_two_groups;
  logic [4:0]  next_inner_last;
  logic [4:0]  next_pair_last;
  logic [1:0]  next_subblock_last;
  logic        next_odd;
  logic [11:0] next_tone_base;
  logic [4:0]  next_tone_inner;
  logic [9:0]  next_tone_subblock;
  logic [9:0]  next_offset;
  logic [11:0] next_stride_inner;
  logic [6:0]  next_stride_pair;
  logic [5:0]  next_lane_offset;
  logic [4:0]  next_chunk_offset;
  logic [1:0]  next_columns_code;
  logic [4:0]  next_columns_last;
  logic [7:0]  next_row_stride;
  logic [4:0]  next_start_column0;
  logic [4:0]  next_start_column1;
  logic [3:0]  next_start_row;
  logic [10:0] next_start_row_part;
  logic [11:0] next_pair_tone;
  logic [11:0] next_subblock_tone;
  logic [15:0] next_pair_address;
  logic [15:0] next_subblock_address;
  logic        queue_empty;

  partition_job_queue u_job_queue (
    .clk                 (clk),
    .reset               (reset),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_last            (job_last),
    .job_buffer          (job_buffer),
    .job_active          (job_active),
    .job_ru              (job_ru),
    .job_coding          (job_coding),
    .job_modulation      (job_modulation),
    .job_iss             (job_iss),
    .job_offset          (job_offset),
    .job_tone_base       (job_tone_base),
    .next_take           (next_take),
    .next_valid          (next_valid),
    .next_last           (next_last),
    .next_buffer         (next_buffer),
    .next_active         (next_active),
    .next_bcc            (next_bcc),
    .next_modulation     (next_modulation),
    .next_half           (next_half),
    .next_two_groups     (next_two_groups),
    .next_inner_last     (next_inner_last),
    .next_pair_last      (next_pair_last),
    .next_subblock_last  (next_subblock_last),
    .next_odd            (next_odd),
    .next_tone_base      (next_tone_base),
    .next_tone_inner     (next_tone_inner),
    .next_tone_subblock  (next_tone_subblock),
    .next_offset         (next_offset),
    .next_stride_inner   (next_stride_inner),
    .next_stride_pair    (next_stride_pair),
    .next_lane_offset    (next_lane_offset),
    .next_chunk_offset   (next_chunk_offset),
    .next_columns_code   (next_columns_code),
    .next_columns_last   (next_columns_last),
    .next_row_stride     (next_row_stride),
    .next_start_column0  (next_start_column0),
    .next_start_column1  (next_start_column1),
    .next_start_row      (next_start_row),
    .next_start_row_part (next_start_row_part),
    .next_pair_tone        (next_pair_tone),
    .next_subblock_tone    (next_subblock_tone),
    .next_pair_address     (next_pair_address),
    .next_subblock_address (next_subblock_address),
    .queue_empty         (queue_empty)
  );

  // Walk the descriptor in steps
  logic        credit_return;
  logic        issue;
  logic        step_first_group;
  logic        step_group;
  logic        step_group_last;
  logic        step_active;
  logic        step_bcc;
  logic        step_lane1_valid;
  logic        step_point_last;
  logic        step_release;
  logic        step_buffer;
  logic [2:0]  step_modulation;
  logic [2:0]  step_half;
  logic [11:0] step_tone;
  logic [4:0]  step_tone_inner;
  logic [15:0] step_address;
  logic [5:0]  step_lane_offset;
  logic [4:0]  step_chunk_offset;
  logic [9:0]  step_offset;
  logic [1:0]  step_columns_code;
  logic [4:0]  step_column0;
  logic [4:0]  step_column1;
  logic [1:0]  step_column0_mod;
  logic [1:0]  step_column1_mod;
  logic [10:0] step_row_part;
  logic        busy;
  logic        credits_full;

  partition_lane_control #(
    .CREDITS (QUEUE_DEPTH + 1)
  ) u_lane_control (
    .clk                 (clk),
    .reset               (reset),
    .next_valid          (next_valid),
    .next_take           (next_take),
    .next_last           (next_last),
    .next_buffer         (next_buffer),
    .next_active         (next_active),
    .next_bcc            (next_bcc),
    .next_modulation     (next_modulation),
    .next_half           (next_half),
    .next_two_groups     (next_two_groups),
    .next_inner_last     (next_inner_last),
    .next_pair_last      (next_pair_last),
    .next_subblock_last  (next_subblock_last),
    .next_odd            (next_odd),
    .next_tone_base      (next_tone_base),
    .next_tone_inner     (next_tone_inner),
    .next_tone_subblock  (next_tone_subblock),
    .next_offset         (next_offset),
    .next_stride_inner   (next_stride_inner),
    .next_stride_pair    (next_stride_pair),
    .next_lane_offset    (next_lane_offset),
    .next_chunk_offset   (next_chunk_offset),
    .next_columns_code   (next_columns_code),
    .next_columns_last   (next_columns_last),
    .next_row_stride     (next_row_stride),
    .next_start_column0  (next_start_column0),
    .next_start_column1  (next_start_column1),
    .next_start_row      (next_start_row),
    .next_start_row_part (next_start_row_part),
    .next_pair_tone        (next_pair_tone),
    .next_subblock_tone    (next_subblock_tone),
    .next_pair_address     (next_pair_address),
    .next_subblock_address (next_subblock_address),
    .credit_return       (credit_return),
    .issue               (issue),
    .step_first_group    (step_first_group),
    .step_group          (step_group),
    .step_group_last     (step_group_last),
    .step_active         (step_active),
    .step_bcc            (step_bcc),
    .step_lane1_valid    (step_lane1_valid),
    .step_point_last     (step_point_last),
    .step_release        (step_release),
    .step_buffer         (step_buffer),
    .step_modulation     (step_modulation),
    .step_half           (step_half),
    .step_tone           (step_tone),
    .step_tone_inner     (step_tone_inner),
    .step_address        (step_address),
    .step_lane_offset    (step_lane_offset),
    .step_chunk_offset   (step_chunk_offset),
    .step_offset         (step_offset),
    .step_columns_code   (step_columns_code),
    .step_column0        (step_column0),
    .step_column1        (step_column1),
    .step_column0_mod    (step_column0_mod),
    .step_column1_mod    (step_column1_mod),
    .step_row_part       (step_row_part),
    .busy                (busy),
    .credits_full        (credits_full)
  );

  // Compute the bit addresses and the window
  logic        window_valid;
  logic        window_group;
  logic        window_group_last;
  logic        window_bcc;
  logic [1:0]  window_lane_valid;
  logic        window_point_last;
  logic        window_release;
  logic        window_buffer;
  logic [2:0]  window_modulation;
  logic [2:0]  window_half;
  logic [23:0] window_tone;
  logic [9:0]  window_word;
  logic [3:0]  window_banks;
  logic [7:0]  window_ldpc_byte;
  logic [5:0]  window_lane_offset;
  logic [4:0]  window_chunk_offset;
  logic [63:0] window_bcc_bytes;

  partition_address_unit u_address_unit (
    .clk                 (clk),
    .reset               (reset),
    .issue               (issue),
    .step_group          (step_group),
    .step_group_last     (step_group_last),
    .step_active         (step_active),
    .step_bcc            (step_bcc),
    .step_lane1_valid    (step_lane1_valid),
    .step_point_last     (step_point_last),
    .step_release        (step_release),
    .step_buffer         (step_buffer),
    .step_modulation     (step_modulation),
    .step_half           (step_half),
    .step_tone           (step_tone),
    .step_tone_inner     (step_tone_inner),
    .step_address        (step_address),
    .step_lane_offset    (step_lane_offset),
    .step_chunk_offset   (step_chunk_offset),
    .step_offset         (step_offset),
    .step_columns_code   (step_columns_code),
    .step_column0        (step_column0),
    .step_column1        (step_column1),
    .step_column0_mod    (step_column0_mod),
    .step_column1_mod    (step_column1_mod),
    .step_row_part       (step_row_part),
    .window_valid        (window_valid),
    .window_group        (window_group),
    .window_group_last   (window_group_last),
    .window_bcc          (window_bcc),
    .window_lane_valid   (window_lane_valid),
    .window_point_last   (window_point_last),
    .window_release      (window_release),
    .window_buffer       (window_buffer),
    .window_modulation   (window_modulation),
    .window_half         (window_half),
    .window_tone         (window_tone),
    .window_word         (window_word),
    .window_banks        (window_banks),
    .window_ldpc_byte    (window_ldpc_byte),
    .window_lane_offset  (window_lane_offset),
    .window_chunk_offset (window_chunk_offset),
    .window_bcc_bytes    (window_bcc_bytes)
  );

  // Read the window from the store
  logic [255:0] bank_data;

  partition_store u_store (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .store_valid (store_valid),
    .store_addr  (store_addr),
    .store_data  (store_data),
    .read_valid  (window_valid & window_lane_valid[0]),
    .read_buffer (window_buffer),
    .read_word   (window_word),
    .read_banks  (window_banks),
    .bank_data   (bank_data)
  );

  // Carry the selects to the bank data
  logic         gather_valid;
  logic         gather_group;
  logic         gather_group_last;
  logic         gather_bcc;
  logic [1:0]   gather_lane_valid;
  logic         gather_point_last;
  logic [2:0]   gather_modulation;
  logic [23:0]  gather_tone;
  logic [191:0] gather_select;

  partition_select u_select (
    .clk                 (clk),
    .reset               (reset),
    .window_valid        (window_valid),
    .window_group        (window_group),
    .window_group_last   (window_group_last),
    .window_bcc          (window_bcc),
    .window_lane_valid   (window_lane_valid),
    .window_point_last   (window_point_last),
    .window_release      (window_release),
    .window_buffer       (window_buffer),
    .window_modulation   (window_modulation),
    .window_half         (window_half),
    .window_tone         (window_tone),
    .window_ldpc_byte    (window_ldpc_byte),
    .window_lane_offset  (window_lane_offset),
    .window_chunk_offset (window_chunk_offset),
    .window_bcc_bytes    (window_bcc_bytes),
    .status_released     (status_released),
    .gather_valid        (gather_valid),
    .gather_group        (gather_group),
    .gather_group_last   (gather_group_last),
    .gather_bcc          (gather_bcc),
    .gather_lane_valid   (gather_lane_valid),
    .gather_point_last   (gather_point_last),
    .gather_modulation   (gather_modulation),
    .gather_tone         (gather_tone),
    .gather_select       (gather_select)
  );

  // Gather the tone bits
  logic        tone_valid;
  logic [1:0]  tone_lane_valid;
  logic        tone_point_last;
  logic [2:0]  tone_modulation;
  logic [23:0] tone_index;
  logic [23:0] tone_bits;

  partition_gather u_gather (
    .clk               (clk),
    .reset             (reset),
    .bank_data         (bank_data),
    .gather_valid      (gather_valid),
    .gather_group      (gather_group),
    .gather_group_last (gather_group_last),
    .gather_bcc        (gather_bcc),
    .gather_lane_valid (gather_lane_valid),
    .gather_point_last (gather_point_last),
    .gather_modulation (gather_modulation),
    .gather_tone       (gather_tone),
    .gather_select     (gather_select),
    .tone_valid        (tone_valid),
    .tone_lane_valid   (tone_lane_valid),
    .tone_point_last   (tone_point_last),
    .tone_modulation   (tone_modulation),
    .tone_index        (tone_index),
    .tone_bits         (tone_bits)
  );

  // Map the points
  logic        entry_valid;
  logic [1:0]  entry_lane_valid;
  logic [23:0] entry_i;
  logic [23:0] entry_q;
  logic [23:0] entry_tone;
  logic        entry_last;

  partition_qam_mapper u_qam_mapper (
    .clk              (clk),
    .reset            (reset),
    .tone_valid       (tone_valid),
    .tone_lane_valid  (tone_lane_valid),
    .tone_point_last  (tone_point_last),
    .tone_modulation  (tone_modulation),
    .tone_index       (tone_index),
    .tone_bits        (tone_bits),
    .entry_valid      (entry_valid),
    .entry_lane_valid (entry_lane_valid),
    .entry_i          (entry_i),
    .entry_q          (entry_q),
    .entry_tone       (entry_tone),
    .entry_last       (entry_last)
  );

  // Queue the entries for the port
  partition_output_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_output_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .entry_valid      (entry_valid),
    .entry_lane_valid (entry_lane_valid),
    .entry_i          (entry_i),
    .entry_q          (entry_q),
    .entry_tone       (entry_tone),
    .entry_last       (entry_last),
    .point_valid      (point_valid),
    .point_ready      (point_ready),
    .point_lane_valid (point_lane_valid),
    .point_i          (point_i),
    .point_q          (point_q),
    .point_tone       (point_tone),
    .point_last       (point_last),
    .credit_return    (credit_return)
  );

  // Report an idle partition
  always_ff @(posedge clk) begin
    if (reset) begin
      status_idle <= 1'b0;
    end else begin
      status_idle <= queue_empty & !busy & credits_full;
    end
  end

  // Check the request to port latency
  // These counters feed only the assertion, so synthesis removes them. The check is armed by
  // the first reset, because a simulation that starts from a random state holds garbage here
  // until the reset has reached this level.
  logic       latency_armed = 1'b0;
  logic [7:0] ready_time;
  logic [7:0] request_time [16];
  logic [3:0] request_head;
  logic [3:0] request_tail;

  always_ff @(posedge clk) begin
    if (reset) begin
      latency_armed <= 1'b1;
      ready_time <= 8'd0;
      request_head <= 4'd0;
      request_tail <= 4'd0;
    end else begin
      ready_time <= ready_time + {7'd0, point_ready};
      if (issue & step_first_group) begin
        request_time[request_tail] <= ready_time;
        request_tail <= request_tail + 4'd1;
      end
      if (point_valid & point_ready) begin
        request_head <= request_head + 4'd1;
      end
    end
  end

  point_latency_check: assert property (@(posedge clk) disable iff (reset || !latency_armed)
    point_valid & point_ready |-> (ready_time - request_time[request_head]) <= 8'd14);

endmodule

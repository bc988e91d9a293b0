// Partition job queue

module partition_job_queue (
  input  logic        clk,
  input  logic        reset,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic        job_last,
  input  logic        job_buffer,
  input  logic        job_active,
  input  logic [2:0]  job_ru,
  input  logic        job_coding,
  input  logic [2:0]  job_modulation,
  input  logic [2:0]  job_iss,
  input  logic [9:0]  job_offset,
  input  logic [11:0] job_tone_base,

  input  logic        next_take,
  output logic        next_valid,
  output logic        next_last,
  output logic        next_buffer,
  output logic        next_active,
  output logic        next_bcc,
  output logic [2:0]  next_modulation,
  output logic [2:0]  next_half,
  output logic        next_two_groups,
  output logic [4:0]  next_inner_last,
  output logic [4:0]  next_pair_last,
  output logic [1:0]  next_subblock_last,
  output logic        next_odd,
  output logic [11:0] next_tone_base,
  output logic [4:0]  next_tone_inner,
  output logic [9:0]  next_tone_subblock,
  output logic [9:0]  next_offset,
  output logic [11:0] next_stride_inner,
  output logic [6:0]  next_stride_pair,
  output logic [5:0]  next_lane_offset,
  output logic [4:0]  next_chunk_offset,
  output logic [1:0]  next_columns_code,
  output logic [4:0]  next_columns_last,
  output logic [7:0]  next_row_stride,
  output logic [4:0]  next_start_column0,
  output logic [4:0]  next_start_column1,
  output logic [3:0]  next_start_row,
  output logic [10:0] next_start_row_part,
  output logic [11:0] next_pair_tone,
  output logic [11:0] next_subblock_tone,
  output logic [15:0] next_pair_address,
  output logic [15:0] next_subblock_address,
  output logic        queue_empty
);

  localparam int DEPTH = 2;
  localparam int WIDTH = 35;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] incoming;
  logic [1:0]       count;
  logic             push;
  logic             pop;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] head;

  // Take descriptors straight into the queue
  // The queue shifts toward entry 0, so the decoder reads a register without a multiplexer.
  assign push = job_valid & job_ready;
  assign pop = (count != 2'd0) & (!next_valid | next_take);
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign incoming = {job_last, job_buffer, job_active, job_ru, job_coding, job_modulation, job_iss, job_offset,
                     job_tone_base};

  // Fill the free entry whether or not a descriptor arrives, so that job_valid only reaches the count.
  always_ff @(posedge clk) begin
    if (pop || count == 2'd0) begin
      entry[0] <= (count == 2'd2) ? entry[1] : incoming;
    end
    if (!pop && count == 2'd1) begin
      entry[1] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      job_ready <= 1'b0;
    end else begin
      count <= count_next;
      job_ready <= (count_next != DEPTH[1:0]);
    end
  end

  // Split the head descriptor
  logic        head_last;
  logic        head_buffer;
  logic        head_active;
  logic [2:0]  head_ru;
  logic        head_coding;
  logic [2:0]  head_modulation;
  logic [2:0]  head_iss;
  logic [9:0]  head_offset;
  logic [11:0] head_tone_base;

  assign head = entry[0];
  assign {head_last, head_buffer, head_active, head_ru, head_coding, head_modulation,
          head_iss, head_offset, head_tone_base} = head;

  // Look up the RU constants
  logic [4:0] ldpc_inner;
  logic [4:0] ldpc_pairs;
  logic [7:0] ldpc_blocks_all;
  logic [1:0] ldpc_subblock_last;
  logic       ldpc_odd;
  logic [9:0] ldpc_tone_subblock;

  always_comb begin
    ldpc_subblock_last = 2'd0;
    ldpc_tone_subblock = 10'd0;
    case (head_ru)
      3'd0: begin ldpc_inner = 5'd1;  ldpc_pairs = 5'd12; ldpc_blocks_all = 8'd24;  ldpc_odd = 1'b0; end
      3'd1: begin ldpc_inner = 5'd3;  ldpc_pairs = 5'd8;  ldpc_blocks_all = 8'd16;  ldpc_odd = 1'b0; end
      3'd2: begin ldpc_inner = 5'd6;  ldpc_pairs = 5'd9;  ldpc_blocks_all = 8'd17;  ldpc_odd = 1'b1; end
      3'd3: begin ldpc_inner = 5'd9;  ldpc_pairs = 5'd13; ldpc_blocks_all = 8'd26;  ldpc_odd = 1'b0; end
      3'd4: begin ldpc_inner = 5'd12; ldpc_pairs = 5'd20; ldpc_blocks_all = 8'd39;  ldpc_odd = 1'b1; end
      3'd5: begin ldpc_inner = 5'd20; ldpc_pairs = 5'd25; ldpc_blocks_all = 8'd49;  ldpc_odd = 1'b1; end
      3'd6: begin
        ldpc_inner = 5'd20;
        ldpc_pairs = 5'd25;
        ldpc_blocks_all = 8'd98;
        ldpc_odd = 1'b1;
        ldpc_subblock_last = 2'd1;
        ldpc_tone_subblock = 10'd980;
      end
      default: begin
        ldpc_inner = 5'd20;
        ldpc_pairs = 5'd25;
        ldpc_blocks_all = 8'd196;
        ldpc_odd = 1'b1;
        ldpc_subblock_last = 2'd3;
        ldpc_tone_subblock = 10'd980;
      end
    endcase
  end

  logic [4:0] bcc_columns;
  logic [3:0] bcc_inner;
  logic [4:0] bcc_pairs;
  logic       bcc_odd;

  always_comb begin
    case (head_ru[1:0])
      2'd0: begin bcc_columns = 5'd8;  bcc_inner = 4'd3; bcc_pairs = 5'd4;  bcc_odd = 1'b0; end
      2'd1: begin bcc_columns = 5'd16; bcc_inner = 4'd3; bcc_pairs = 5'd8;  bcc_odd = 1'b0; end
      2'd2: begin bcc_columns = 5'd17; bcc_inner = 4'd6; bcc_pairs = 5'd9;  bcc_odd = 1'b1; end
      default: begin bcc_columns = 5'd26; bcc_inner = 4'd9; bcc_pairs = 5'd13; bcc_odd = 1'b0; end
    endcase
  end

  // Look up the rotated start column and row
  // The frequency rotation is below one RU in every allowed case, so no modulo is needed.
  logic [1:0] rotation;
  logic [4:0] rotation_column;
  logic [3:0] rotation_row;
  logic [7:0] rotation_row_columns;

  always_comb begin
    case (head_iss[1:0])
      2'd0: rotation = 2'd0;
      2'd1: rotation = 2'd2;
      2'd2: rotation = 2'd1;
      default: rotation = 2'd3;
    endcase
  end

  always_comb begin
    case ({head_ru[1:0], rotation})
      4'b00_01: begin rotation_column = 5'd0; rotation_row = 4'd2; rotation_row_columns = 8'd16; end
      4'b00_10: begin rotation_column = 5'd1; rotation_row = 4'd1; rotation_row_columns = 8'd8; end
      4'b00_11: begin rotation_column = 5'd2; rotation_row = 4'd0; rotation_row_columns = 8'd0; end
      4'b01_01: begin rotation_column = 5'd3; rotation_row = 4'd2; rotation_row_columns = 8'd32; end
      4'b01_10: begin rotation_column = 5'd7; rotation_row = 4'd1; rotation_row_columns = 8'd16; end
      4'b01_11: begin rotation_column = 5'd11; rotation_row = 4'd0; rotation_row_columns = 8'd0; end
      4'b10_01: begin rotation_column = 5'd4; rotation_row = 4'd5; rotation_row_columns = 8'd85; end
      4'b10_10: begin rotation_column = 5'd9; rotation_row = 4'd4; rotation_row_columns = 8'd68; end
      4'b10_11: begin rotation_column = 5'd14; rotation_row = 4'd3; rotation_row_columns = 8'd51; end
      4'b11_01: begin rotation_column = 5'd6; rotation_row = 4'd4; rotation_row_columns = 8'd104; end
      4'b11_10: begin rotation_column = 5'd12; rotation_row = 4'd8; rotation_row_columns = 8'd208; end
      4'b11_11: begin rotation_column = 5'd19; rotation_row = 4'd3; rotation_row_columns = 8'd78; end
      default: begin rotation_column = 5'd0; rotation_row = 4'd0; rotation_row_columns = 8'd0; end
    endcase
  end

  // Decode the modulation
  logic [3:0] bits;
  logic [2:0] half;

  always_comb begin
    case (head_modulation)
      3'd0: begin bits = 4'd1;  half = 3'd1; end
      3'd1: begin bits = 4'd2;  half = 3'd1; end
      3'd2: begin bits = 4'd4;  half = 3'd2; end
      3'd3: begin bits = 4'd6;  half = 3'd3; end
      3'd4: begin bits = 4'd8;  half = 3'd4; end
      3'd5: begin bits = 4'd10; half = 3'd5; end
      default: begin bits = 4'd12; half = 3'd6; end
    endcase
  end

  // Choose the walk
  // BCC outside RU26 to RU242 or above 256-QAM is walked as LDPC, so the entry count still holds.
  logic bcc;

  assign bcc = head_active & head_coding & !head_ru[2] & (head_modulation <= 3'd4);

  // Derive the strides
  function automatic logic [11:0] times_bits(input logic [7:0] value, input logic [2:0] modulation);
    logic [11:0] wide;
    wide = {4'd0, value};
    case (modulation)
      3'd0: return wide;
      3'd1: return wide << 1;
      3'd2: return wide << 2;
      3'd3: return (wide << 2) + (wide << 1);
      3'd4: return wide << 3;
      3'd5: return (wide << 3) + (wide << 1);
      default: return (wide << 3) + (wide << 2);
    endcase
  endfunction

  logic [1:0]  subblocks_shift;
  logic [11:0] stride_inner;
  logic [11:0] row_stride;
  logic [11:0] start_row_part;
  logic [4:0]  start_column1;

  assign subblocks_shift = ldpc_subblock_last[1] ? 2'd2 : {1'b0, ldpc_subblock_last[0]};
  assign stride_inner = times_bits(ldpc_blocks_all, head_modulation);
  assign row_stride = times_bits({3'd0, bcc_columns}, head_modulation);
  assign start_row_part = times_bits(rotation_row_columns, head_modulation);
  assign start_column1 = (rotation_column == bcc_columns - 5'd1) ? 5'd0 : rotation_column + 5'd1;

  // Report an empty queue
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_empty <= 1'b1;
    end else begin
      queue_empty <= (count_next == 2'd0) & !(next_valid & !next_take) & !pop;
    end
  end

  // Load the next descriptor
  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (pop) begin
      next_valid <= 1'b1;
    end else if (next_take) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      next_last <= head_last;
      next_buffer <= head_buffer;
      next_active <= head_active;
      next_bcc <= bcc;
      next_modulation <= head_modulation;
      next_half <= half;
      next_two_groups <= bcc & (head_modulation >= 3'd3);
      next_inner_last <= bcc ? {1'b0, bcc_inner} - 5'd1 : ldpc_inner - 5'd1;
      next_pair_last <= bcc ? bcc_pairs - 5'd1 : ldpc_pairs - 5'd1;
      next_subblock_last <= bcc ? 2'd0 : ldpc_subblock_last;
      next_odd <= bcc ? bcc_odd : ldpc_odd;
      next_tone_base <= head_tone_base;
      next_tone_inner <= bcc ? {1'b0, bcc_inner} : ldpc_inner;
      next_tone_subblock <= ldpc_tone_subblock;
      next_offset <= head_offset;
      next_stride_inner <= stride_inner;
      next_stride_pair <= {2'd0, bits, 1'b0} << subblocks_shift;
      next_lane_offset <= {2'd0, bits} << subblocks_shift;
      next_chunk_offset <= {2'd0, half} * {3'd0, ldpc_subblock_last};
      next_columns_code <= head_ru[1:0];
      next_columns_last <= bcc_columns - 5'd1;
      next_row_stride <= row_stride[7:0];
      next_start_column0 <= rotation_column;
      next_start_column1 <= start_column1;
      next_start_row <= rotation_row;
      next_start_row_part <= start_row_part[10:0];
      next_pair_tone <= head_tone_base + {6'd0, bcc ? {1'b0, bcc_inner} : ldpc_inner, 1'b0};
      next_subblock_tone <= head_tone_base + {2'd0, ldpc_tone_subblock};
      next_pair_address <= {head_offset, 6'd0} + ({11'd0, bits, 1'b0} << subblocks_shift);
      next_subblock_address <= {head_offset, 6'd0} + {13'd0, half};
    end
  end

endmodule

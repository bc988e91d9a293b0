// Partition lane control

module partition_lane_control #(
  parameter int CREDITS = 13
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        next_valid,
  output logic        next_take,
  input  logic        next_last,
  input  logic        next_buffer,
  input  logic        next_active,
  input  logic        next_bcc,
  input  logic [2:0]  next_modulation,
  input  logic [2:0]  next_half,
  input  logic        next_two_groups,
  input  logic [4:0]  next_inner_last,
  input  logic [4:0]  next_pair_last,
  input  logic [1:0]  next_subblock_last,
  input  logic        next_odd,
  input  logic [11:0] next_tone_base,
  input  logic [4:0]  next_tone_inner,
  input  logic [9:0]  next_tone_subblock,
  input  logic [9:0]  next_offset,
  input  logic [11:0] next_stride_inner,
  input  logic [6:0]  next_stride_pair,
  input  logic [5:0]  next_lane_offset,
  input  logic [4:0]  next_chunk_offset,
  input  logic [1:0]  next_columns_code,
  input  logic [4:0]  next_columns_last,
  input  logic [7:0]  next_row_stride,
  input  logic [4:0]  next_start_column0,
  input  logic [4:0]  next_start_column1,
  input  logic [3:0]  next_start_row,
  input  logic [10:0] next_start_row_part,
  input  logic [11:0] next_pair_tone,
  input  logic [11:0] next_subblock_tone,
  input  logic [15:0] next_pair_address,
  input  logic [15:0] next_subblock_address,

  input  logic        credit_return,

  output logic        issue,
  output logic        step_first_group,
  output logic        step_group,
  output logic        step_group_last,
  output logic        step_active,
  output logic        step_bcc,
  output logic        step_lane1_valid,
  output logic        step_point_last,
  output logic        step_release,
  output logic        step_buffer,
  output logic [2:0]  step_modulation,
  output logic [2:0]  step_half,
  output logic [11:0] step_tone,
  output logic [4:0]  step_tone_inner,
  output logic [15:0] step_address,
  output logic [5:0]  step_lane_offset,
  output logic [4:0]  step_chunk_offset,
  output logic [9:0]  step_offset,
  output logic [1:0]  step_columns_code,
  output logic [4:0]  step_column0,
  output logic [4:0]  step_column1,
  output logic [1:0]  step_column0_mod,
  output logic [1:0]  step_column1_mod,
  output logic [10:0] step_row_part,
  output logic        busy,
  output logic        credits_full
);

  // Descriptor in progress
  logic        last;
  logic        two_groups;
  logic [4:0]  inner_last;
  logic [4:0]  pair_last;
  logic [1:0]  subblock_last;
  logic        odd;
  logic [9:0]  tone_subblock;
  logic [11:0] stride_inner;
  logic [6:0]  stride_pair;
  logic [4:0]  columns_last;
  logic [4:0]  columns_wrap;
  logic [7:0]  row_stride;

  // Walk state
  logic [4:0]  inner;
  logic [4:0]  pair;
  logic [1:0]  subblock;
  logic        inner_wrap;
  logic        pair_wrap;
  logic        subblock_wrap;
  logic        inner_single;
  logic        pair_single;
  logic [11:0] following_pair_tone;
  logic [11:0] following_subblock_tone;
  logic [15:0] following_pair_address;
  logic [15:0] following_subblock_address;
  logic [3:0]  row;
  logic [3:0]  pair_row;
  logic [10:0] pair_row_part;
  logic [4:0]  pair_column0;
  logic [4:0]  pair_column1;
  logic [3:0]  credits;
  logic        credits_left;

  // Issue a step while credit is left
  logic step_done;
  logic descriptor_done;

  assign issue = busy & (step_group | credits_left);
  assign step_first_group = !step_group;
  assign step_group_last = step_group | !two_groups;
  assign step_done = issue & step_group_last;
  assign descriptor_done = step_done & inner_wrap & pair_wrap & subblock_wrap;
  assign next_take = next_valid & (!busy | descriptor_done);

  assign step_lane1_valid = step_active & !(odd & pair_wrap);
  assign step_point_last = last & inner_wrap & pair_wrap & subblock_wrap;
  assign step_release = step_point_last & step_group_last;

  // Count the output queue credits
  // credit_return follows point_ready late in the cycle, so it only selects between prepared counts.
  logic [3:0] credits_taken;

  assign credits_taken = credits - {3'd0, issue & !step_group};

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDITS[3:0];
      credits_left <= 1'b1;
      credits_full <= 1'b1;
    end else if (credit_return) begin
      credits <= credits_taken + 4'd1;
      credits_left <= 1'b1;
      credits_full <= (credits_taken == CREDITS[3:0] - 4'd1);
    end else begin
      credits <= credits_taken;
      credits_left <= (credits_taken != 4'd0);
      credits_full <= (credits_taken == CREDITS[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (next_take) begin
      busy <= 1'b1;
    end else if (descriptor_done) begin
      busy <= 1'b0;
    end
  end

  // Find a column modulo s
  function automatic logic [1:0] column_modulo(input logic [4:0] column, input logic [2:0] half);
    logic [1:0] by_three;
    case (column)
      5'd0, 5'd3, 5'd6, 5'd9, 5'd12, 5'd15, 5'd18, 5'd21, 5'd24, 5'd27, 5'd30: by_three = 2'd0;
      5'd1, 5'd4, 5'd7, 5'd10, 5'd13, 5'd16, 5'd19, 5'd22, 5'd25, 5'd28, 5'd31: by_three = 2'd1;
      default: by_three = 2'd2;
    endcase
    case (half)
      3'd2: return {1'b0, column[0]};
      3'd3: return by_three;
      3'd4: return column[1:0];
      default: return 2'd0;
    endcase
  endfunction

  // Step the BCC column and row
  // The column residues modulo s come from the old column in parallel with the wrap compare, so
  // no modulo follows the column adders.
  logic [4:0] column0_next;
  logic [4:0] column1_next;
  logic [1:0] column0_mod_next;
  logic [1:0] column1_mod_next;
  logic       pair_column0_wraps;
  logic       pair_column1_wraps;
  logic [4:0] pair_column0_next;
  logic [4:0] pair_column1_next;
  logic [1:0] pair_column0_mod_next;
  logic [1:0] pair_column1_mod_next;
  logic       row_wrap;

  assign row_wrap = (row == inner_last[3:0]);
  assign column0_next = (step_column0 == columns_last) ? 5'd0 : step_column0 + 5'd1;
  assign column1_next = (step_column1 == columns_last) ? 5'd0 : step_column1 + 5'd1;
  assign column0_mod_next = (step_column0 == columns_last) ? 2'd0 : column_modulo(step_column0 + 5'd1, step_half);
  assign column1_mod_next = (step_column1 == columns_last) ? 2'd0 : column_modulo(step_column1 + 5'd1, step_half);

  assign pair_column0_wraps = (pair_column0 >= columns_wrap);
  assign pair_column1_wraps = (pair_column1 >= columns_wrap);
  assign pair_column0_next = pair_column0_wraps ? pair_column0 + 5'd1 - columns_last : pair_column0 + 5'd2;
  assign pair_column1_next = pair_column1_wraps ? pair_column1 + 5'd1 - columns_last : pair_column1 + 5'd2;
  assign pair_column0_mod_next = pair_column0_wraps ? {1'b0, pair_column0 != columns_wrap & step_half != 3'd1}
                                                    : column_modulo(pair_column0 + 5'd2, step_half);
  assign pair_column1_mod_next = pair_column1_wraps ? {1'b0, pair_column1 != columns_wrap & step_half != 3'd1}
                                                    : column_modulo(pair_column1 + 5'd2, step_half);

  // Load a descriptor or advance the walk
  // The LDPC running index adds the block distance, wraps at the block pair and carries in one
  // cycle, because the next step needs it at once. The pair and subblock starts are prepared a
  // step ahead, so the loop holds a single adder.
  always_ff @(posedge clk) begin
    if (reset) begin
      step_group <= 1'b0;
      step_active <= 1'b0;
      step_bcc <= 1'b0;
    end else if (next_take) begin
      step_group <= 1'b0;
      step_active <= next_active;
      step_bcc <= next_bcc;
    end else if (issue) begin
      step_group <= two_groups & !step_group;
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      last <= next_last;
      step_buffer <= next_buffer;
      step_modulation <= next_modulation;
      step_half <= next_half;
      two_groups <= next_two_groups;
      inner_last <= next_inner_last;
      pair_last <= next_pair_last;
      subblock_last <= next_subblock_last;
      odd <= next_odd;
      step_tone_inner <= next_tone_inner;
      tone_subblock <= next_tone_subblock;
      step_offset <= next_offset;
      stride_inner <= next_stride_inner;
      stride_pair <= next_stride_pair;
      step_lane_offset <= next_lane_offset;
      step_chunk_offset <= next_chunk_offset;
      step_columns_code <= next_columns_code;
      columns_last <= next_columns_last;
      columns_wrap <= next_columns_last - 5'd1;
      row_stride <= next_row_stride;

      inner <= 5'd0;
      pair <= 5'd0;
      subblock <= 2'd0;
      inner_single <= (next_inner_last == 5'd0);
      pair_single <= (next_pair_last == 5'd0);
      inner_wrap <= (next_inner_last == 5'd0);
      pair_wrap <= (next_pair_last == 5'd0);
      subblock_wrap <= (next_subblock_last == 2'd0);
      step_tone <= next_tone_base;
      following_pair_tone <= next_pair_tone;
      following_subblock_tone <= next_subblock_tone;
      step_address <= {next_offset, 6'd0};
      following_pair_address <= next_pair_address;
      following_subblock_address <= next_subblock_address;
      row <= next_start_row;
      pair_row <= next_start_row;
      step_row_part <= next_start_row_part;
      pair_row_part <= next_start_row_part;
      step_column0 <= next_start_column0;
      step_column1 <= next_start_column1;
      step_column0_mod <= column_modulo(next_start_column0, next_half);
      step_column1_mod <= column_modulo(next_start_column1, next_half);
      pair_column0 <= next_start_column0;
      pair_column1 <= next_start_column1;
    end else if (step_done & !inner_wrap) begin
      inner <= inner + 5'd1;
      inner_wrap <= (inner + 5'd1 == inner_last);
      step_tone <= step_tone + 12'd1;
      step_address <= step_address + {4'd0, stride_inner};
      if (row_wrap) begin
        row <= 4'd0;
        step_row_part <= 11'd0;
        step_column0 <= column0_next;
        step_column1 <= column1_next;
        step_column0_mod <= column0_mod_next;
        step_column1_mod <= column1_mod_next;
      end else begin
        row <= row + 4'd1;
        step_row_part <= step_row_part + {3'd0, row_stride};
      end
    end else if (step_done & !pair_wrap) begin
      inner <= 5'd0;
      inner_wrap <= inner_single;
      pair <= pair + 5'd1;
      pair_wrap <= (pair + 5'd1 == pair_last);
      step_tone <= following_pair_tone;
      following_pair_tone <= following_pair_tone + {6'd0, step_tone_inner, 1'b0};
      step_address <= following_pair_address;
      following_pair_address <= following_pair_address + {9'd0, stride_pair};
      row <= pair_row;
      step_row_part <= pair_row_part;
      pair_column0 <= pair_column0_next;
      pair_column1 <= pair_column1_next;
      step_column0 <= pair_column0_next;
      step_column1 <= pair_column1_next;
      step_column0_mod <= pair_column0_mod_next;
      step_column1_mod <= pair_column1_mod_next;
    end else if (step_done) begin
      inner <= 5'd0;
      inner_wrap <= inner_single;
      pair <= 5'd0;
      pair_wrap <= pair_single;
      subblock <= subblock + 2'd1;
      subblock_wrap <= (subblock + 2'd1 == subblock_last);
      step_tone <= following_subblock_tone;
      following_pair_tone <= following_subblock_tone + {6'd0, step_tone_inner, 1'b0};
      following_subblock_tone <= following_subblock_tone + {2'd0, tone_subblock};
      step_address <= following_subblock_address;
      following_pair_address <= following_subblock_address + {9'd0, stride_pair};
      following_subblock_address <= following_subblock_address + {13'd0, step_half};
    end
  end

endmodule

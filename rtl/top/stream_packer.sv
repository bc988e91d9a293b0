// Stream word packer

module stream_packer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [63:0]      beat_data,
  input  logic             beat_valid,
  input  logic             beat_active,
  input  logic [5:0]       beat_shift,
  input  logic [3:0]       beat_shift_lead,
  input  logic [6:0]       beat_take,
  input  logic             beat_bypass,
  input  logic             beat_flush,
  input  logic             beat_restart,
  input  logic             beat_upper,

  input  logic [5:0][68:0] select,

  output logic             emit_valid,
  output logic [9:0]       emit_address,
  output logic [63:0]      emit_data
);

  logic [6:0][68:0] shift_level;
  logic [68:0] aligned;
  logic [2:0]  pad;
  logic        align_clock;
  logic [68:0] aligned_held;
  logic        held_append;
  logic [6:0]  held_take;
  logic [2:0]  held_pad;
  logic        held_bypass;
  logic        held_flush;
  logic        held_restart;
  logic        held_upper;
  logic [35:0] compact;
  logic [63:0] source;
  logic [5:0]  fill;
  logic [6:0]  fill_end;
  logic        overflow;
  logic        clear;
  logic        emit;
  logic [9:0]  word_pointer;
  logic [9:0]  word_pointer_next;
  logic        source_clock;
  logic [63:0] rotate_source;
  logic [3:0][5:0] rotate_amount;
  logic        rotate_append;
  logic        rotate_clear;
  logic        rotate_flush;
  logic        rotate_overflow;
  logic [5:0]  rotate_fill;
  logic [5:0]  rotate_end;
  logic        rotate_emit;
  logic [9:0]  rotate_address;
  logic [6:0][63:0] rotate_level;
  logic        rotated_clock;
  logic [63:0] rotated;
  logic        merge_append;
  logic        merge_clear;
  logic        merge_flush;
  logic        merge_overflow;
  logic [5:0]  merge_fill;
  logic [5:0]  merge_end;
  logic [63:0] lower_mask;
  logic [63:0] upper_mask;
  logic [63:0] current_mask;
  logic [63:0] next_mask;
  logic [63:0] merged;
  logic [63:0] word;
  logic        word_clock;

  // Align the stream's first group to bit 0
  // Five zero bits sit below the beat. A group that began in the previous beat keeps its
  // place, and its early bits are skipped as padding.
  // The 32-bit stage goes first and takes its select from four copies of the top shift bit,
  // one for each quarter of the positions. The other selects then arrive before the data.
  assign shift_level[0] = {beat_data, 5'd0};

  for (genvar position = 0; position < 69; position++) begin : g_lead
    if (position + 32 < 69) begin : g_move
      assign shift_level[1][position] = beat_shift_lead[position / 18] ? shift_level[0][position + 32] : shift_level[0][position];
    end else begin : g_fill
      assign shift_level[1][position] = beat_shift_lead[position / 18] ? 1'b0 : shift_level[0][position];
    end
  end

  for (genvar stage = 1; stage < 6; stage++) begin : g_shift
    assign shift_level[stage + 1] = beat_shift[5 - stage] ? (shift_level[stage] >> (32 >> stage)) : shift_level[stage];
  end

  assign aligned = shift_level[6];
  assign pad = (beat_shift < 6'd5) ? 3'(6'd5 - beat_shift) : 3'd0;

  // Register the aligned beat
  // The 69 flops are clocked only for a beat of this stream, with the reset in the enable.
  clock_gate u_align_gate (
    .clk       (clk),
    .enable    ((beat_valid & beat_active) | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (align_clock)
  );

  always_ff @(posedge align_clock) begin
    if (!rst_n) begin
      aligned_held <= 69'd0;
    end else begin
      aligned_held <= aligned;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_append <= 1'b0;
      held_take <= 7'd0;
      held_pad <= 3'd0;
      held_bypass <= 1'b0;
      held_flush <= 1'b0;
      held_restart <= 1'b0;
      held_upper <= 1'b0;
    end else begin
      held_append <= beat_valid & beat_active;
      held_take <= beat_take;
      held_pad <= pad;
      held_bypass <= beat_bypass;
      held_flush <= beat_flush;
      held_restart <= beat_restart;
      held_upper <= beat_upper;
    end
  end

  // Compact the stream's groups
  group_compress u_compress (
    .data        (aligned_held),
    .select      (select),
    .packed_bits (compact)
  );

  assign source = held_bypass ? aligned_held[63:0] : {28'd0, compact};

  // Track the fill of the open word
  // The fill follows from the counts alone, so it is worked out here, one stage ahead of the
  // data that it places, and the next stage receives the rotation and the masks' bounds.
  assign fill_end = {1'b0, fill} + held_take;
  assign overflow = held_append & fill_end[6];
  assign clear = held_restart | held_flush;
  assign emit = (held_flush && fill != 6'd0) || overflow;

  // Step the fill and the word pointer
  // The pointer's successor is kept in flops too, so an emit only selects it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 6'd0;
      word_pointer <= 10'd0;
      word_pointer_next <= 10'd1;
    end else begin
      if (clear) begin
        fill <= 6'd0;
      end else if (held_append) begin
        fill <= fill_end[5:0];
      end
      if (held_restart) begin
        word_pointer <= {held_upper, 9'd0};
        word_pointer_next <= {held_upper, 9'd1};
      end else if (emit) begin
        word_pointer <= word_pointer_next;
        word_pointer_next <= word_pointer_next + 10'd1;
      end
    end
  end

  // Register the new bits and their placement
  // The rotation amount is kept in four copies, one for each quarter of the word, to keep its
  // fan-out small.
  clock_gate u_source_gate (
    .clk       (clk),
    .enable    (held_append | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (source_clock)
  );

  always_ff @(posedge source_clock) begin
    if (!rst_n) begin
      rotate_source <= 64'd0;
    end else begin
      rotate_source <= source;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_amount <= '0;
      rotate_append <= 1'b0;
      rotate_clear <= 1'b0;
      rotate_flush <= 1'b0;
      rotate_overflow <= 1'b0;
      rotate_fill <= 6'd0;
      rotate_end <= 6'd0;
      rotate_emit <= 1'b0;
      rotate_address <= 10'd0;
    end else begin
      rotate_amount <= {4{fill - {3'd0, held_pad}}};
      rotate_append <= held_append;
      rotate_clear <= clear;
      rotate_flush <= held_flush;
      rotate_overflow <= overflow;
      rotate_fill <= fill;
      rotate_end <= fill_end[5:0];
      rotate_emit <= emit;
      rotate_address <= word_pointer;
    end
  end

  // Rotate the new bits to the fill position
  assign rotate_level[0] = rotate_source;

  for (genvar stage = 0; stage < 6; stage++) begin : g_rotate
    for (genvar position = 0; position < 64; position++) begin : g_bit
      localparam int FROM = (position - (1 << stage)) & 63;
      assign rotate_level[stage + 1][position] = rotate_amount[position / 16][stage] ? rotate_level[stage][FROM]
                                                                                     : rotate_level[stage][position];
    end
  end

  clock_gate u_rotated_gate (
    .clk       (clk),
    .enable    (rotate_append | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (rotated_clock)
  );

  always_ff @(posedge rotated_clock) begin
    if (!rst_n) begin
      rotated <= 64'd0;
    end else begin
      rotated <= rotate_level[6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_append <= 1'b0;
      merge_clear <= 1'b0;
      merge_flush <= 1'b0;
      merge_overflow <= 1'b0;
      merge_fill <= 6'd0;
      merge_end <= 6'd0;
      emit_valid <= 1'b0;
      emit_address <= 10'd0;
    end else begin
      merge_append <= rotate_append;
      merge_clear <= rotate_clear;
      merge_flush <= rotate_flush;
      merge_overflow <= rotate_overflow;
      merge_fill <= rotate_fill;
      merge_end <= rotate_end;
      emit_valid <= rotate_emit;
      emit_address <= rotate_address;
    end
  end

  // Merge into the open word
  assign lower_mask = {64{1'b1}} << merge_fill;
  assign upper_mask = {64{1'b1}} << merge_end;
  assign current_mask = merge_overflow ? lower_mask : (lower_mask & ~upper_mask);
  assign next_mask = merge_overflow ? ~upper_mask : 64'd0;
  assign merged = word | (rotated & current_mask);

  // Clock the open word only when it changes
  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (merge_append | merge_clear | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (!rst_n || merge_clear) begin
      word <= 64'd0;
    end else if (merge_overflow) begin
      word <= rotated & next_mask;
    end else begin
      word <= merged;
    end
  end

  // Emit a full word or the flushed remainder
  assign emit_data = merge_flush ? word : merged;

endmodule

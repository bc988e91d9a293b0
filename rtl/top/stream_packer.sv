// Stream word packer

module stream_packer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [63:0]      beat_data,
  input  logic [5:0][68:0] select,
  input  logic             beat_valid,
  input  logic             beat_active,
  input  logic [5:0]       beat_shift,
  input  logic [3:0]       beat_shift_lead,
  input  logic [6:0]       beat_take,

  input  logic             pack_beat,
  input  logic             pack_bypass,
  input  logic             pack_flush,
  input  logic             pack_restart,
  input  logic [63:0]      pack_data,

  output logic             emit_valid,
  output logic [9:0]       emit_address,
  output logic [63:0]      emit_data
);

  logic [6:0][68:0] shift_level;
  logic [68:0] aligned;
  logic [35:0] compact;
  logic [2:0]  pad;
  logic [35:0] pack_compact;
  logic        pack_active;
  logic [6:0]  pack_take;
  logic [5:0]  pack_rotate;
  logic [5:0]  fill;
  logic [5:0]  fill_after;
  logic [63:0] word;
  logic [9:0]  word_pointer;
  logic [63:0] source;
  logic [6:0][63:0] rotate_level;
  logic [63:0] rotated;
  logic [6:0]  fill_end;
  logic [63:0] current_mask;
  logic [63:0] next_mask;
  logic [63:0] merged;
  logic        append;
  logic        overflow;
  logic        compact_clock;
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

  group_compress u_compress (
    .data        (aligned),
    .select      (select),
    .packed_bits (compact)
  );

  // Register the compacted bits and the rotation for the next stage
  // The compacted bits are clocked only for a beat of this stream, with the reset in the
  // enable. The rotation is taken from the fill that the packing stage leaves behind.
  clock_gate u_compact_gate (
    .clk       (clk),
    .enable    ((beat_valid & beat_active) | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (compact_clock)
  );

  always_ff @(posedge compact_clock) begin
    if (!rst_n) begin
      pack_compact <= 36'd0;
    end else begin
      pack_compact <= compact;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_active <= 1'b0;
      pack_take <= 7'd0;
      pack_rotate <= 6'd0;
    end else begin
      pack_active <= beat_valid & beat_active;
      pack_take <= beat_take;
      pack_rotate <= fill_after - {3'd0, pad};
    end
  end

  // Rotate the new bits to the fill position
  assign source = pack_bypass ? pack_data : {28'd0, pack_compact};
  assign rotate_level[0] = source;

  for (genvar stage = 0; stage < 6; stage++) begin : g_rotate
    assign rotate_level[stage + 1] = pack_rotate[stage] ? {rotate_level[stage][63 - (1 << stage):0], rotate_level[stage][63:64 - (1 << stage)]} : rotate_level[stage];
  end

  assign rotated = rotate_level[6];

  // Merge into the open word
  assign append = pack_beat & pack_active;
  assign fill_end = {1'b0, fill} + pack_take;
  assign overflow = fill_end[6];
  assign current_mask = overflow ? ({64{1'b1}} << fill) : (({64{1'b1}} << fill) & ~({64{1'b1}} << fill_end[5:0]));
  assign next_mask = overflow ? ~({64{1'b1}} << fill_end[5:0]) : 64'd0;
  assign merged = word | (rotated & current_mask);

  always_comb begin
    if (pack_restart || pack_flush) begin
      fill_after = 6'd0;
    end else if (append) begin
      fill_after = fill_end[5:0];
    end else begin
      fill_after = fill;
    end
  end

  // Clock the open word only when it changes
  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (append | pack_flush | pack_restart | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (!rst_n || pack_restart || pack_flush) begin
      word <= 64'd0;
    end else if (overflow) begin
      word <= rotated & next_mask;
    end else begin
      word <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 6'd0;
      word_pointer <= 10'd0;
    end else begin
      fill <= fill_after;
      if (pack_restart) begin
        word_pointer <= 10'd0;
      end else if ((pack_flush && fill != 6'd0) || (append && overflow)) begin
        word_pointer <= word_pointer + 10'd1;
      end
    end
  end

  // Emit a full word or the flushed remainder
  assign emit_valid = (pack_flush && fill != 6'd0) || (append && overflow);
  assign emit_address = word_pointer;
  assign emit_data = pack_flush ? word : merged;

endmodule

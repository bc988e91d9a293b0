// Stream word packer

module stream_packer #(
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             load,
  input  logic [2:0]       load_base,
  input  logic [3:0]       load_streams,
  input  logic [2:0]       group,
  input  logic [5:0]       offset,
  input  logic [5:0]       offset_end,
  input  logic             end_partial,

  input  logic             token,
  input  logic             token_final,
  input  logic [6:0]       token_delta,
  input  logic [5:0]       phase_ahead,
  input  logic [6:0]       remaining,

  input  logic [7:0][63:0] lanes,
  input  logic             beat_valid,
  input  logic             beat_final,
  input  logic             flush,
  input  logic             restart,
  input  logic             restart_upper,

  output logic             emit_valid,
  output logic [9:0]       emit_address,
  output logic [63:0]      emit_data
);

  logic [INDEX:0] lane_hot;
  logic        active;
  logic [63:0] lane;
  logic [2:0]  lead_ahead;
  logic [6:0]  take_next;
  logic        count_clock;
  logic [2:0]  lead;
  logic [2:0]  beat_lead;
  logic [6:0]  take;
  logic [6:0]  fill_sum;
  logic        overflow;
  logic [5:0]  amount;
  logic [6:0][63:0] rotate_level;
  logic [63:0] rotated;
  logic [63:0] upper_mask;
  logic [63:0] open_word;
  logic [63:0] word_next;
  logic [32:0] carry_next;
  logic        word_clock;
  logic [63:0] word;
  logic [32:0] carry;
  logic        carry_open;
  logic [5:0]  fill;
  logic        flush_pending;

  // Choose the lane of this packer's stream for the entry
  // Packer q takes lane q - base, which exists only while it is below the user's stream count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_hot <= '0;
    end else if (load) begin
      for (int index = 0; index <= INDEX; index++) begin
        lane_hot[index] <= (3'(INDEX) - load_base == 3'(index)) && (4'(index) < load_streams);
      end
    end
  end

  assign active = |lane_hot;

  always_comb begin
    lane = 64'd0;
    for (int index = 0; index <= INDEX; index++) begin
      if (lane_hot[index]) begin
        lane = lane | lanes[index];
      end
    end
  end

  // Count the stream's bits in the beat as it enters the frame stage
  // The lead is the part of the stream's current group that came in earlier beats. A beat brings
  // the bits of its whole rounds and the lead of the next beat, less its own lead, and the last beat
  // brings what is left of the stream's B bits. The count is registered with the frame, so the
  // packer stage only adds it to the fill.
  // Between the bounds the lead is below s, so a three-bit difference gives it.
  assign lead_ahead = (phase_ahead < offset) ? 3'd0
                    : (phase_ahead >= offset_end) ? group
                    : (phase_ahead[2:0] - offset[2:0]);
  assign take_next = token_final ? (remaining - {4'd0, lead})
                                 : (token_delta - {4'd0, lead} + {4'd0, lead_ahead});

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (token | load | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n || load) begin
      lead <= 3'd0;
      beat_lead <= 3'd0;
      take <= 7'd0;
    end else begin
      lead <= lead_ahead;
      beat_lead <= lead;
      take <= take_next;
    end
  end

  assign fill_sum = {1'b0, fill} + take;
  assign overflow = fill_sum[6];

  // Rotate the lane to the fill of the open word
  // Lane bit t is stream bit Q * s + t, so the rotation fill - lead is the same in every packer.
  // Lane bits 37 and up come only from a single stream, whose rotation is always 0.
  assign amount = fill - {3'd0, beat_lead};
  assign rotate_level[0] = {27'd0, lane[36:0]};

  for (genvar stage = 0; stage < 6; stage++) begin : g_rotate
    assign rotate_level[stage + 1] = amount[stage]
      ? {rotate_level[stage][63 - (1 << stage):0], rotate_level[stage][63:64 - (1 << stage)]}
      : rotate_level[stage];
  end

  assign rotated = rotate_level[6] | {lane[63:37], 37'd0};

  // Merge from the fill up, and keep what passes the end of the word
  assign upper_mask = {64{1'b1}} << fill;
  assign open_word = carry_open ? {31'd0, carry} : word;
  assign word_next = open_word | (rotated & upper_mask);
  assign carry_next = rotated[32:0] & ~upper_mask[32:0];

  // Clock the word only for this stream's beats and the flush
  clock_gate u_word_gate (
    .clk       (clk),
    .enable    ((beat_valid & active) | flush | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (!rst_n) begin
      word <= 64'd0;
      carry <= 33'd0;
      carry_open <= 1'b1;
      fill <= 6'd0;
    end else if (flush) begin
      word <= open_word;
      carry <= 33'd0;
      carry_open <= 1'b1;
      fill <= 6'd0;
    end else begin
      word <= word_next;
      carry <= carry_next;
      carry_open <= overflow;
      fill <= fill_sum[5:0];
    end
  end

  // Write a completed word, and the open word after the entry's last beat
  // The word pointer steps after each write and restarts at the symbol's first beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      flush_pending <= 1'b0;
      emit_address <= 10'd0;
    end else begin
      emit_valid <= flush ? flush_pending : (beat_valid & active & overflow);
      flush_pending <= beat_valid & active & beat_final & end_partial;
      if (restart) begin
        emit_address <= {restart_upper, 9'd0};
      end else if (emit_valid) begin
        emit_address <= emit_address + 10'd1;
      end
    end
  end

  assign emit_data = word;

endmodule

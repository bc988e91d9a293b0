// Stream parser

module stream_parser (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [63:0]      coded_data,
  input  logic [1:0]       coded_radio,
  input  logic             coded_last,
  input  logic             coded_valid,
  output logic             coded_ready,

  input  logic [2:0]       radio_enable,
  input  logic [2:0][8:0]  radio_entries,

  input  logic [1:0]       buffer_free,
  output logic             allocate,
  output logic [1:0]       allocate_buffers,
  output logic             symbol_done,
  output logic [1:0]       symbol_radio,
  output logic             symbol_buffer,
  output logic [2:0]       radio_busy,
  output logic             length_error,
  output logic             dropped_symbol,

  output logic             table_request,
  output logic [1:0]       table_select,
  output logic [7:0]       table_index,
  input  logic             table_grant,
  input  logic             table_read_valid,
  input  logic [31:0]      table_read_data,

  output logic [3:0][1:0]   store_valid,
  output logic [3:0][19:0]  store_addr,
  output logic [3:0][127:0] store_data
);

  typedef enum logic [2:0] {
    IDLE,
    DROP,
    LOAD,
    PREPARE,
    PRIME,
    BEATS,
    FLUSH
  } state_t;

  typedef logic [5:0][68:0] select_t;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  radio;
    logic        last;
  } beat_t;

  state_t state;

  // Input skid buffer
  beat_t       skid [2];
  logic        skid_write;
  logic        skid_read;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        head_valid;
  beat_t       head;
  logic        pop;

  // Symbol and entry state
  logic [1:0]  current_radio;
  logic        current_radio_a;
  logic        current_buffer;
  logic [8:0]  entries_left;
  logic        seen_last;
  logic [2:0]  group;
  logic [3:0]  streams;
  logic [5:0]  remainder;
  logic [6:0]  share;
  logic        bypass;
  logic [12:0] beats_left;
  logic [7:0]  stream_active;
  logic [6:0]  round_above;
  logic [7:0]  round_below;
  logic [7:0]  wrap_limit;
  logic [6:0]  share_low;
  logic [6:0]  share_high;
  logic [7:0][7:0]  position_ahead;
  logic [7:0][7:0]  position_soon;
  logic [7:0][5:0]  part_soon;
  logic [7:0][6:0]  base_soon;
  logic [7:0][7:0]  position_now;
  logic [7:0][6:0]  count_now;
  logic [7:0][15:0] remaining;

  // Entry fetch
  logic        fetch_start;
  logic [2:0][1:0] busy_count;
  logic [2:0]  busy_start;
  logic        entry_valid;
  logic        entry_pop;
  logic [2:0]  entry_group;
  logic [3:0]  entry_streams;
  logic [2:0]  entry_first;
  logic [15:0] entry_bits;
  logic [12:0] entry_beats;
  logic [5:0]  entry_round;
  logic [5:0]  entry_remainder;
  logic [6:0]  entry_share;
  logic        load_entry;
  logic        advance;

  // Token into the compaction stage
  logic        token_beat;
  logic        token_flush;
  logic        token_restart;
  logic        token_end;
  logic [63:0] token_data;
  logic [7:0][6:0] token_take;

  logic        compact_beat;
  logic        compact_flush;
  logic        compact_restart;
  logic        compact_end;
  logic        compact_buffer;
  logic [1:0]  compact_radio;
  logic [63:0] compact_data;
  logic [7:0]  compact_active;
  logic        compact_bypass;
  logic [7:0][5:0] compact_shift;
  logic [7:0][3:0] compact_shift_lead;
  logic [7:0][6:0] compact_take;

  logic        pack_beat;
  logic        pack_flush;
  logic        pack_restart;
  logic        pack_end;
  logic        pack_buffer;
  logic [1:0]  pack_radio;
  logic        pack_bypass;
  logic [63:0] pack_data;

  select_t     select;
  logic [7:0]       emit_valid;
  logic [7:0][9:0]  emit_address;
  logic [7:0][63:0] emit_data;

  logic        last_of_entry;
  logic        last_of_symbol;
  logic        beat_ready;

  // Build the compaction selects of one group size and stream count
  function automatic select_t select_pattern(input int group_bits, input int stream_count);
    int position [69];
    int shift [69];
    select_t pattern;
    pattern = '0;
    for (int bit_index = 0; bit_index < 69; bit_index++) begin
      position[bit_index] = bit_index;
      if (bit_index % (group_bits * stream_count) < group_bits) begin
        shift[bit_index] = (bit_index / (group_bits * stream_count)) * group_bits * (stream_count - 1);
      end else begin
        shift[bit_index] = -1;
      end
    end
    for (int stage = 0; stage < 6; stage++) begin
      for (int bit_index = 0; bit_index < 69; bit_index++) begin
        if (shift[bit_index] >= 0 && ((shift[bit_index] >> stage) & 1) == 1) begin
          pattern[stage][position[bit_index] - (1 << stage)] = 1'b1;
          position[bit_index] = position[bit_index] - (1 << stage);
        end
      end
    end
    return pattern;
  endfunction

  // Hold coded beats in a two-entry skid buffer
  assign head_valid = (skid_count != 2'd0);
  assign head = skid[skid_read];
  assign skid_write = coded_valid & coded_ready;
  assign skid_count_next = skid_count + 2'(skid_write) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid[0] <= '0;
      skid[1] <= '0;
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      coded_ready <= 1'b0;
    end else begin
      if (skid_write) begin
        skid[skid_read ^ (skid_count == 2'd1)] <= {coded_data, coded_radio, coded_last};
      end
      if (pop) begin
        skid_read <= ~skid_read;
      end
      skid_count <= skid_count_next;
      coded_ready <= (skid_count_next != 2'd2);
    end
  end

  // Fetch the entries of the symbol
  entry_fetch u_entry_fetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (fetch_start),
    .start_radio      (head.radio),
    .start_entries    (radio_entries[head.radio]),
    .table_request    (table_request),
    .table_select     (table_select),
    .table_index      (table_index),
    .table_grant      (table_grant),
    .table_read_valid (table_read_valid),
    .table_read_data  (table_read_data),
    .entry_valid      (entry_valid),
    .entry_pop        (entry_pop),
    .entry_group      (entry_group),
    .entry_streams    (entry_streams),
    .entry_first      (entry_first),
    .entry_bits       (entry_bits),
    .entry_beats      (entry_beats),
    .entry_round      (entry_round),
    .entry_remainder  (entry_remainder),
    .entry_share      (entry_share)
  );

  // Sequence symbols, entries and beats
  // Mark a radio busy while any of its symbols is in the parser
  for (genvar radio = 0; radio < 3; radio++) begin : g_busy
    assign busy_start[radio] = fetch_start && (head.radio == 2'(radio));
    assign radio_busy[radio] = (busy_count[radio] != 2'd0);
  end

  assign last_of_entry = (beats_left == 13'd1);
  assign last_of_symbol = last_of_entry && (entries_left == 9'd1);
  assign beat_ready = seen_last || head_valid;

  always_comb begin
    pop = 1'b0;
    fetch_start = 1'b0;
    load_entry = 1'b0;
    advance = 1'b0;
    token_beat = 1'b0;
    token_flush = 1'b0;
    token_restart = 1'b0;
    token_end = 1'b0;
    case (state)
      IDLE: begin
        if (head_valid) begin
          if (head.radio == 2'd3 || !radio_enable[head.radio] || radio_entries[head.radio] == 9'd0) begin
            pop = 1'b1;
          end else if (head.radio == 2'd0 ? (buffer_free == 2'b11) : (buffer_free != 2'b00)) begin
            fetch_start = 1'b1;
            token_restart = 1'b1;
          end
        end
      end
      DROP: begin
        pop = head_valid;
      end
      LOAD: begin
        load_entry = entry_valid;
      end
      PREPARE, PRIME: begin
        advance = 1'b1;
      end
      BEATS: begin
        if (beat_ready) begin
          pop = !seen_last;
          advance = 1'b1;
          token_beat = 1'b1;
        end
      end
      FLUSH: begin
        token_flush = 1'b1;
        token_end = (entries_left == 9'd1);
        load_entry = (entries_left != 9'd1) && entry_valid;
      end
      default: begin
      end
    endcase
  end

  assign entry_pop = load_entry;
  assign token_data = (state == BEATS && !seen_last) ? head.data : 64'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      current_radio <= 2'd0;
      current_radio_a <= 1'b0;
      current_buffer <= 1'b0;
      entries_left <= 9'd0;
      seen_last <= 1'b0;
      allocate <= 1'b0;
      allocate_buffers <= 2'd0;
      length_error <= 1'b0;
      dropped_symbol <= 1'b0;
      busy_count <= '0;
    end else begin
      allocate <= 1'b0;
      length_error <= 1'b0;
      dropped_symbol <= 1'b0;

      // Count each radio's symbols until they reach the queue
      // A count, not a flag, because the next symbol of a radio can start before the packers
      // have flushed the one before it.
      for (int radio = 0; radio < 3; radio++) begin
        busy_count[radio] <= busy_count[radio] + 2'(busy_start[radio]) - 2'(symbol_done && symbol_radio == 2'(radio));
      end

      case (state)
        IDLE: begin
          if (head_valid) begin
            if (head.radio == 2'd3 || !radio_enable[head.radio]) begin
              dropped_symbol <= 1'b1;
              state <= head.last ? IDLE : DROP;
            end else if (radio_entries[head.radio] == 9'd0) begin
              length_error <= 1'b1;
              state <= head.last ? IDLE : DROP;
            end else if (fetch_start) begin
              current_radio <= head.radio;
              current_radio_a <= (head.radio == 2'd0);
              current_buffer <= (head.radio == 2'd0) ? 1'b0 : !buffer_free[0];
              entries_left <= radio_entries[head.radio];
              seen_last <= 1'b0;
              allocate <= 1'b1;
              allocate_buffers <= (head.radio == 2'd0) ? 2'b11 : (buffer_free[0] ? 2'b01 : 2'b10);
              state <= LOAD;
            end
          end
        end

        DROP: begin
          if (head_valid && head.last) begin
            state <= IDLE;
          end
        end

        LOAD: begin
          if (entry_valid) begin
            state <= PREPARE;
          end
        end

        PREPARE: begin
          state <= PRIME;
        end

        PRIME: begin
          state <= BEATS;
        end

        BEATS: begin
          if (beat_ready) begin
            if (!seen_last && head.last) begin
              seen_last <= 1'b1;
              if (!last_of_symbol) begin
                length_error <= 1'b1;
              end
            end
            if (last_of_entry) begin
              state <= FLUSH;
            end
          end
        end

        FLUSH: begin
          entries_left <= entries_left - 9'd1;
          if (entries_left == 9'd1) begin
            if (seen_last) begin
              state <= IDLE;
            end else begin
              length_error <= 1'b1;
              state <= DROP;
            end
          end else if (entry_valid) begin
            state <= PREPARE;
          end else begin
            state <= LOAD;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Load an entry and step the stream positions
  // Each stream's count takes two cycles. The positions therefore run two beats ahead of the
  // beat being sent, and an entry needs two cycles to prime them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= 3'd1;
      streams <= 4'd1;
      remainder <= 6'd0;
      share <= 7'd0;
      round_above <= 7'd0;
      round_below <= 8'd0;
      wrap_limit <= 8'd0;
      share_low <= 7'd0;
      share_high <= 7'd0;
      bypass <= 1'b0;
      beats_left <= 13'd0;
      stream_active <= 8'd0;
      position_ahead <= '0;
      position_soon <= '0;
      part_soon <= '0;
      base_soon <= '0;
      position_now <= '0;
      count_now <= '0;
      remaining <= '0;
    end else begin
      if (load_entry) begin
        logic [2:0] first;
        first = entry_first + ((current_radio_a || !current_buffer) ? 3'd0 : 3'd4);
        group <= entry_group;
        streams <= entry_streams;
        remainder <= entry_remainder;
        share <= entry_share;
        round_above <= {1'b0, entry_remainder} + {1'b0, entry_round};
        round_below <= {2'd0, entry_remainder} - {2'd0, entry_round};
        wrap_limit <= {2'd0, entry_remainder} - {5'd0, entry_group};
        share_low <= entry_share - {4'd0, entry_group};
        share_high <= entry_share + {4'd0, entry_group};
        bypass <= (entry_streams == 4'd1);
        beats_left <= entry_beats;
        for (int stream = 0; stream < 8; stream++) begin
          logic [2:0] index;
          logic active;
          index = 3'(stream) - first;
          active = (3'(stream) >= first) && ({1'b0, index} < entry_streams) &&
                   (current_radio_a || (stream / 4) == int'(current_buffer));
          stream_active[stream] <= active;
          position_ahead[stream] <= 8'(index * entry_group);
          remaining[stream] <= active ? entry_bits : 16'd0;
        end
      end

      if (advance) begin
        for (int stream = 0; stream < 8; stream++) begin
          logic signed [7:0] ahead;
          logic ahead_of_tail;
          logic past_round;
          logic [6:0] skipped;
          ahead = $signed(position_ahead[stream]);
          ahead_of_tail = ahead > $signed({2'd0, remainder});
          past_round = ahead <= $signed(round_below);
          position_ahead[stream] <= (ahead > $signed(wrap_limit)) ? 8'(ahead - $signed({2'd0, remainder})) : 8'(ahead - $signed(round_below));
          position_soon[stream] <= position_ahead[stream];
          // Take the skipped bits of a group that began in the previous beat off the base
          skipped = (ahead < 0) ? 7'(ahead) : 7'd0;
          if (ahead_of_tail) begin
            part_soon[stream] <= 6'($signed({1'b0, round_above}) - ahead);
            base_soon[stream] <= share_low + skipped;
          end else if (past_round) begin
            part_soon[stream] <= 6'($signed(round_below) - ahead);
            base_soon[stream] <= share_high + skipped;
          end else begin
            part_soon[stream] <= 6'($signed({2'd0, remainder}) - ahead);
            base_soon[stream] <= share + skipped;
          end

          position_now[stream] <= position_soon[stream];
          if (bypass) begin
            count_now[stream] <= 7'd64;
          end else begin
            logic [5:0] part;
            part = (part_soon[stream] > {3'd0, group}) ? {3'd0, group} : part_soon[stream];
            count_now[stream] <= base_soon[stream] + {1'b0, part};
          end
        end
      end

      if (token_beat) begin
        beats_left <= beats_left - 13'd1;
        for (int stream = 0; stream < 8; stream++) begin
          remaining[stream] <= remaining[stream] - {9'd0, token_take[stream]};
        end
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < 8; stream++) begin
      if (!stream_active[stream]) begin
        token_take[stream] = 7'd0;
      end else if (last_of_entry) begin
        token_take[stream] = remaining[stream][6:0];
      end else begin
        token_take[stream] = count_now[stream];
      end
    end
  end

  // Register the token for compaction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compact_beat <= 1'b0;
      compact_flush <= 1'b0;
      compact_restart <= 1'b0;
      compact_end <= 1'b0;
      compact_buffer <= 1'b0;
      compact_radio <= 2'd0;
      compact_data <= 64'd0;
      compact_active <= 8'd0;
      compact_bypass <= 1'b0;
      compact_shift <= '0;
      compact_shift_lead <= '0;
      compact_take <= '0;
    end else begin
      compact_beat <= token_beat;
      compact_flush <= token_flush;
      compact_restart <= token_restart;
      compact_end <= token_end;
      compact_buffer <= current_buffer;
      compact_radio <= current_radio;
      compact_data <= token_data;
      compact_active <= stream_active;
      compact_bypass <= bypass;
      compact_take <= token_take;
      for (int stream = 0; stream < 8; stream++) begin
        logic [5:0] shift;
        shift = bypass ? 6'd5 : 6'(position_now[stream] + 8'd5);
        compact_shift[stream] <= shift;
        compact_shift_lead[stream] <= {4{shift[5]}};
      end
    end
  end

  // Decode the compaction selects of the entry
  // The selects follow the entry registers without a pipeline register. This is safe because
  // a new entry loads only after the last beat of the previous one has left this stage.
  logic [47:0] pattern_match;
  select_t [47:0] pattern_select;

  for (genvar group_bits = 1; group_bits <= 6; group_bits++) begin : g_group
    for (genvar stream_count = 1; stream_count <= 8; stream_count++) begin : g_streams
      localparam int INDEX = (group_bits - 1) * 8 + stream_count - 1;
      localparam select_t PATTERN = select_pattern(group_bits, stream_count);
      assign pattern_match[INDEX] = (group == 3'(group_bits)) && (streams == 4'(stream_count));
      assign pattern_select[INDEX] = pattern_match[INDEX] ? PATTERN : '0;
    end
  end

  always_comb begin
    select = '0;
    for (int index = 0; index < 48; index++) begin
      select = select | pattern_select[index];
    end
  end

  // Register the common fields of the packing stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_beat <= 1'b0;
      pack_flush <= 1'b0;
      pack_restart <= 1'b0;
      pack_end <= 1'b0;
      pack_buffer <= 1'b0;
      pack_radio <= 2'd0;
      pack_bypass <= 1'b0;
      pack_data <= 64'd0;
    end else begin
      pack_beat <= compact_beat;
      pack_flush <= compact_flush;
      pack_restart <= compact_restart;
      pack_end <= compact_end;
      pack_buffer <= compact_buffer;
      pack_radio <= compact_radio;
      pack_bypass <= compact_bypass;
      pack_data <= compact_data;
    end
  end

  // Pack each stream
  for (genvar stream = 0; stream < 8; stream++) begin : g_packer
    stream_packer u_packer (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .beat_data       (compact_data),
      .select          (select),
      .beat_valid      (compact_beat),
      .beat_active     (compact_active[stream]),
      .beat_shift      (compact_shift[stream]),
      .beat_shift_lead (compact_shift_lead[stream]),
      .beat_take       (compact_take[stream]),
      .pack_beat       (pack_beat),
      .pack_bypass     (pack_bypass),
      .pack_flush      (pack_flush),
      .pack_restart    (pack_restart),
      .pack_data       (pack_data),
      .emit_valid      (emit_valid[stream]),
      .emit_address    (emit_address[stream]),
      .emit_data       (emit_data[stream])
    );
  end

  // Register the store writes
  // Packer q always writes buffer q div 4 of partition q mod 4. Radio A runs stream q in
  // packer q, and radios B and C run stream q in packer q + 4b for buffer b.
  for (genvar partition = 0; partition < 4; partition++) begin : g_store
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic store_clock;
      logic [9:0] address_held;
      logic [63:0] data_held;

      // Gate the word register by its write
      // A packer of an N_SS-stream user emits about one word in N_SS beats. The 74 flops of a
      // slot are clocked only when a word leaves, with the reset in the enable to clear them.
      clock_gate u_gate (
        .clk       (clk),
        .enable    (emit_valid[partition + 4 * slot] | !rst_n),
        .scan_en   (scan_en),
        .gated_clk (store_clock)
      );

      always_ff @(posedge store_clock) begin
        if (!rst_n) begin
          address_held <= 10'd0;
          data_held <= 64'd0;
        end else begin
          address_held <= emit_address[partition + 4 * slot];
          data_held <= emit_data[partition + 4 * slot];
        end
      end

      assign store_addr[partition][10 * slot +: 10] = address_held;
      assign store_data[partition][64 * slot +: 64] = data_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= '0;
      symbol_done <= 1'b0;
      symbol_radio <= 2'd0;
      symbol_buffer <= 1'b0;
    end else begin
      for (int partition = 0; partition < 4; partition++) begin
        for (int slot = 0; slot < 2; slot++) begin
          store_valid[partition][slot] <= emit_valid[partition + 4 * slot];
        end
      end
      symbol_done <= pack_flush && pack_end;
      symbol_radio <= pack_radio;
      symbol_buffer <= pack_buffer;
    end
  end

endmodule

// Stream parser

module stream_parser
  import mapper_tables_pkg::*;
(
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

  output logic             allocate_request,
  output logic             allocate_whole,
  output logic [1:0]       allocate_radio,
  input  logic             allocate_grant,
  input  logic [1:0]       allocate_half,
  output logic             symbol_done,
  output logic [1:0]       symbol_radio,
  output logic [3:0]       symbol_halves,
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
    BEATS,
    FLUSH
  } state_t;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  radio;
    logic        last;
    logic        mapped;
    logic        dropped;
  } beat_t;

  state_t state;

  // Input register and hold buffer
  beat_t       arriving;
  beat_t       taken;
  logic        taken_valid;
  beat_t       hold [2];
  logic [1:0]  hold_count;
  logic [1:0]  hold_count_next;
  logic        hold_read;
  logic        hold_slot;
  logic        hold_write;
  logic        head_valid;
  beat_t       head;
  logic        pop;
  logic        at_first;
  logic        first_taken;
  logic [2:0]  radio_mapped;
  logic [2:0]  radio_dropped;
  logic [8:0]  head_entries;

  // Symbol and entry state
  logic [1:0]  current_radio;
  logic        current_buffer;
  logic [3:0]  current_halves;
  logic [8:0]  entries_left;
  logic        entries_last;
  logic        seen_last;
  logic        final_beat;
  logic [6:0]  beats_low;
  logic [5:0]  beats_high;
  logic        beats_low_zero;
  logic        last_of_symbol;
  logic        beat_ready;
  logic        load_entry;
  logic        fetch_start;
  logic        fetch_started;
  logic [2:0][2:0] busy_count;
  logic [2:0]  busy_start;

  // Entry fetch outputs
  logic        entry_valid;
  logic [7:0]  entry_modulation_hot;
  logic [7:0]  entry_streams_hot;
  logic [3:0]  entry_streams;
  logic [2:0]  entry_first;
  logic [6:1]  entry_bits_low;
  logic [5:1]  entry_final_bits;
  logic [12:0] entry_beats;
  logic [2:0]  entry_base;
  logic [5:0]  entry_group_hot;
  logic [2:0]  entry_group;

  // Figures of the entry being parsed
  logic        entry_clock;
  logic [5:0]  group_hot;
  logic [7:0]  streams_hot;
  logic [2:0]  group;
  logic [8:1][5:0] bound;
  logic [8:1][5:0] entry_bound;
  walk_figures_t figures;
  logic [5:1]  final_bits;
  logic        end_partial;

  // Beat walk
  logic        walk_clock;
  logic [5:0]  phase;
  logic [5:0]  phase_ahead;
  walk_figures_t entry_figures;
  logic [6:0]  remaining;
  logic        wrap;
  logic [6:0]  delta;

  // Frame stage
  logic        token_beat;
  logic        token_flush;
  logic        token_restart;
  logic        token_end;
  logic        token_upper;
  logic [63:0] beat_mask;
  logic [63:0] beat_bits;
  logic [110:0] frame_next;
  logic        frame_clock;
  logic [110:0] frame;
  logic        frame_beat;
  logic        frame_final;
  logic        frame_flush;
  logic        frame_upper;
  logic        frame_end;
  logic [1:0]  frame_radio;
  logic [3:0]  frame_halves;

  // Packer stage
  logic [47:0] config_hot;
  logic [7:0][63:0] lanes;
  logic [7:0]       emit_valid;
  logic [7:0][9:0]  emit_address;
  logic [7:0][63:0] emit_data;

  // Take a beat into plain flops
  // Only coded_ready's flop and the taken flag read coded_valid, so no port reaches a clock gate
  // or a wide select. The fate of a symbol is judged here, from CONTROL and ENTRIES as registered a
  // cycle before, and travels with the beat. The reserved radio code 3 is always dropped.
  always_comb begin
    arriving.data = coded_data;
    arriving.radio = coded_radio;
    arriving.last = coded_last;
    arriving.mapped = 1'b0;
    arriving.dropped = 1'b1;
    case (coded_radio)
      2'd0: begin
        arriving.mapped = radio_mapped[0];
        arriving.dropped = radio_dropped[0];
      end
      2'd1: begin
        arriving.mapped = radio_mapped[1];
        arriving.dropped = radio_dropped[1];
      end
      2'd2: begin
        arriving.mapped = radio_mapped[2];
        arriving.dropped = radio_dropped[2];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      taken_valid <= 1'b0;
      coded_ready <= 1'b0;
      at_first <= 1'b1;
      first_taken <= 1'b0;
    end else begin
      taken <= arriving;
      taken_valid <= coded_valid & coded_ready;
      coded_ready <= (hold_count_next + 2'(coded_valid & coded_ready)) < 2'd2;
      if (coded_valid & coded_ready) begin
        at_first <= coded_last;
      end
      first_taken <= coded_valid && coded_ready && at_first && arriving.mapped;
    end
  end

  // Register the radios' fate a cycle after CONTROL and ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      radio_mapped <= 3'd0;
      radio_dropped <= 3'd0;
    end else begin
      for (int radio = 0; radio < 3; radio++) begin
        radio_mapped[radio] <= radio_enable[radio] && (radio_entries[radio] != 9'd0);
        radio_dropped[radio] <= !radio_enable[radio];
      end
    end
  end

  // Hold taken beats in two entries
  // The input register is the head while the hold buffer is empty, so a beat that the parser places
  // in the cycle after it was taken never enters the buffer. The input register and the hold buffer
  // keep at most two beats, and coded_ready falls with the second. Each entry loads behind its own
  // clock gate, opened by flops of the parser.
  assign head_valid = (hold_count != 2'd0) || taken_valid;
  assign head = (hold_count != 2'd0) ? hold[hold_read] : taken;
  assign hold_write = taken_valid && !(pop && hold_count == 2'd0);
  assign hold_count_next = hold_count + 2'(hold_write) - 2'(pop && hold_count != 2'd0);
  assign hold_slot = hold_read ^ (hold_count == 2'd1);

  for (genvar slot = 0; slot < 2; slot++) begin : g_hold
    logic hold_clock;
    beat_t held;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((hold_write & (hold_slot == 1'(slot))) | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= taken;
      end
    end

    assign hold[slot] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
      hold_read <= 1'b0;
    end else begin
      hold_count <= hold_count_next;
      if (pop && hold_count != 2'd0) begin
        hold_read <= ~hold_read;
      end
    end
  end

  // Fetch the entries of the symbol
  always_comb begin
    case (head.radio)
      2'd1: head_entries = radio_entries[1];
      2'd2: head_entries = radio_entries[2];
      default: head_entries = radio_entries[0];
    endcase
  end

  entry_fetch u_entry_fetch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .start                (fetch_started),
    .start_radio          (head.radio),
    .start_entries        (head_entries),
    .table_request        (table_request),
    .table_select         (table_select),
    .table_index          (table_index),
    .table_grant          (table_grant),
    .table_read_valid     (table_read_valid),
    .table_read_data      (table_read_data),
    .entry_valid          (entry_valid),
    .entry_pop            (load_entry),
    .entry_modulation_hot (entry_modulation_hot),
    .entry_streams_hot    (entry_streams_hot),
    .entry_streams        (entry_streams),
    .entry_first          (entry_first),
    .entry_bits_low       (entry_bits_low),
    .entry_final_bits     (entry_final_bits),
    .entry_beats          (entry_beats)
  );

  // Ask for buffer space at the first beat of a mapped symbol
  // The symbol queue grants in the same cycle, so two symbols never take the same half.
  assign allocate_request = (state == IDLE) && head_valid && head.mapped;
  assign allocate_whole = (head.radio == 2'd0);
  assign allocate_radio = head.radio;

  // Mark a radio busy from the first beat of a mapped symbol until the symbol is queued
  for (genvar radio = 0; radio < 3; radio++) begin : g_busy
    assign busy_start[radio] = first_taken && (taken.radio == 2'(radio));
    assign radio_busy[radio] = (busy_count[radio] != 3'd0);
  end

  // Sequence symbols, entries and beats
  assign last_of_symbol = final_beat && entries_last;
  assign beat_ready = seen_last || head_valid;
  assign token_upper = !allocate_whole && allocate_half[0];

  always_comb begin
    pop = 1'b0;
    fetch_start = 1'b0;
    load_entry = 1'b0;
    token_beat = 1'b0;
    token_flush = 1'b0;
    token_restart = 1'b0;
    token_end = 1'b0;
    case (state)
      IDLE: begin
        if (head_valid && !head.mapped) begin
          pop = 1'b1;
        end else if (head_valid && allocate_grant) begin
          fetch_start = 1'b1;
          token_restart = 1'b1;
        end
      end
      DROP: begin
        pop = head_valid;
      end
      LOAD: begin
        load_entry = entry_valid;
      end
      BEATS: begin
        if (beat_ready) begin
          pop = !seen_last;
          token_beat = 1'b1;
        end
      end
      FLUSH: begin
        token_flush = 1'b1;
        token_end = entries_last;
        load_entry = !entries_last && entry_valid;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      current_radio <= 2'd0;
      current_buffer <= 1'b0;
      current_halves <= 4'd0;
      entries_left <= 9'd0;
      entries_last <= 1'b0;
      seen_last <= 1'b0;
      length_error <= 1'b0;
      dropped_symbol <= 1'b0;
      busy_count <= '0;
      fetch_started <= 1'b0;
    end else begin
      fetch_started <= fetch_start;
      length_error <= 1'b0;
      dropped_symbol <= 1'b0;

      // Count each radio's mapped symbols from their first beat until they are queued
      // Two first beats can wait while one symbol is parsed and another leaves the packers, so the
      // count needs three bits.
      for (int radio = 0; radio < 3; radio++) begin
        busy_count[radio] <= busy_count[radio] + 3'(busy_start[radio])
                             - 3'(symbol_done && symbol_radio == 2'(radio));
      end

      case (state)
        // Take the symbol's figures in every idle cycle, so that the grant steers only the state
        IDLE: begin
          current_radio <= head.radio;
          current_buffer <= !allocate_whole && allocate_half[1];
          current_halves <= allocate_whole ? 4'b1111 : (4'b0001 << allocate_half);
          entries_left <= head_entries;
          entries_last <= (head_entries == 9'd1);
          seen_last <= 1'b0;
          if (head_valid && head.dropped) begin
            dropped_symbol <= 1'b1;
            state <= head.last ? IDLE : DROP;
          end else if (head_valid && !head.mapped) begin
            length_error <= 1'b1;
            state <= head.last ? IDLE : DROP;
          end else if (fetch_start) begin
            state <= LOAD;
          end
        end

        DROP: begin
          if (head_valid && head.last) begin
            state <= IDLE;
          end
        end

        LOAD: begin
          if (load_entry) begin
            state <= BEATS;
          end
        end

        BEATS: begin
          if (beat_ready) begin
            if (!seen_last && head.last) begin
              seen_last <= 1'b1;
              if (!last_of_symbol) begin
                length_error <= 1'b1;
              end
            end
            if (final_beat) begin
              state <= FLUSH;
            end
          end
        end

        FLUSH: begin
          entries_left <= entries_left - 9'd1;
          entries_last <= (entries_left == 9'd2);
          if (entries_last) begin
            if (seen_last) begin
              state <= IDLE;
            end else begin
              length_error <= 1'b1;
              state <= DROP;
            end
          end else if (load_entry) begin
            state <= BEATS;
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

  // Work out the entry's group and first packer
  // A single stream takes every bit in order, so its group is 1 and its phase stays 0. Radios B and C
  // write buffer b through packers 4b to 4b + 3.
  assign entry_base = entry_first + ((current_radio == 2'd0 || !current_buffer) ? 3'd0 : 3'd4);

  always_comb begin
    entry_group_hot = 6'd0;
    for (int modulation_code = 0; modulation_code < 8; modulation_code++) begin
      if (entry_modulation_hot[modulation_code]) begin
        entry_group_hot[parser_group(modulation_code, 2) - 1] = 1'b1;
      end
    end
    if (entry_streams_hot[0]) begin
      entry_group_hot = 6'd1;
    end
    entry_group = 3'd0;
    for (int group_bits = 1; group_bits <= 6; group_bits++) begin
      if (entry_group_hot[group_bits - 1]) begin
        entry_group = entry_group | 3'(group_bits);
      end
    end
  end

  // Bound each packer's group within a round
  // Packer q's stream owns bits bound[q] to bound[q + 1] - 1 of a round, with bound[i] = (i - base) * s
  // from the base on and 0 below it. bound[0] is always 0, and bound[i] needs only the bits of 6i.
  always_comb begin
    for (int index = 1; index <= 8; index++) begin
      entry_bound[index] = (index >= int'(entry_base)) ? 6'((index - int'(entry_base)) * int'(entry_group)) : 6'd0;
    end
  end

  for (genvar index = 1; index <= 8; index++) begin : g_bound
    localparam int WIDTH = $clog2(6 * index + 1);

    always_ff @(posedge entry_clock) begin
      if (!rst_n) begin
        bound[index][WIDTH - 1:0] <= '0;
      end else begin
        bound[index][WIDTH - 1:0] <= entry_bound[index][WIDTH - 1:0];
      end
    end

    if (WIDTH < 6) begin : g_upper
      assign bound[index][5:WIDTH] = '0;
    end
  end

  // Load the entry's figures
  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (load_entry | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    if (!rst_n) begin
      group_hot <= 6'd0;
      group <= 3'd0;
      streams_hot <= 8'd0;
      figures <= '0;
      final_bits <= 5'd0;
      end_partial <= 1'b0;
    end else begin
      group_hot <= entry_group_hot;
      group <= entry_group;
      streams_hot <= entry_streams_hot;
      figures <= entry_figures;
      final_bits <= entry_final_bits;
      end_partial <= (entry_bits_low[5:1] != 5'd0);
    end
  end

  // Walk the phase and count the beats of the entry
  // The phase is where the beat starts within its round, and remaining is B less the stream bits of
  // the whole rounds before the beat, modulo 128. The phase of the following beat is kept too, so
  // that the packers can count a beat's bits as it enters the frame stage. The walk and the beat
  // count step only for a beat.
  assign entry_figures = walk_figures_select(entry_modulation_hot, entry_streams_hot);
  assign wrap = (phase >= figures.wrap_at);
  assign delta = wrap ? {1'b0, figures.share_high} : {streams_hot[0], figures.share};

  clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (load_entry | token_beat | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (!rst_n) begin
      phase <= 6'd0;
      phase_ahead <= 6'd0;
      remaining <= 7'd0;
      beats_low <= 7'd0;
      beats_high <= 6'd0;
      beats_low_zero <= 1'b0;
      final_beat <= 1'b0;
    end else if (load_entry) begin
      phase <= 6'd0;
      phase_ahead <= {1'b0, entry_figures.step};
      remaining <= {entry_bits_low, 1'b0};
      beats_low <= entry_beats[6:0];
      beats_high <= entry_beats[12:7];
      beats_low_zero <= (entry_beats[6:0] == 7'd0);
      final_beat <= (entry_beats == 13'd1);

    // Count the beats in two halves
    // The upper half steps on a flag kept from the cycle before, so neither half needs a long borrow.
    end else begin
      phase <= phase_ahead;
      phase_ahead <= (phase_ahead >= figures.wrap_at) ? phase_ahead - figures.wrap_at : phase_ahead + {1'b0, figures.step};
      remaining <= remaining - delta;
      if (beats_low_zero) begin
        beats_high <= beats_high - 6'd1;
      end
      beats_low <= beats_low - 7'd1;
      beats_low_zero <= (beats_low == 7'd1);
      final_beat <= (beats_high == 6'd0) && (beats_low == 7'd2);
    end
  end

  // Clear what the stream does not own and shift the beat onto its round
  // The last beat of an entry keeps only its final bits, and the beats that pad a short symbol are 0.
  assign beat_mask = (final_beat && final_bits != 5'd0) ? ~({64{1'b1}} << {final_bits, 1'b0}) : {64{1'b1}};
  assign beat_bits = seen_last ? 64'd0 : (head.data & beat_mask);
  assign frame_next = {47'd0, beat_bits} << phase;

  clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (token_beat | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    if (!rst_n) begin
      frame <= '0;
    end else begin
      frame <= frame_next;
    end
  end

  // Carry the beat's marks into the packer stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_beat <= 1'b0;
      frame_final <= 1'b0;
      frame_flush <= 1'b0;
      frame_upper <= 1'b0;
      frame_end <= 1'b0;
      frame_radio <= 2'd0;
      frame_halves <= 4'd0;
    end else begin
      frame_beat <= token_beat;
      frame_final <= final_beat;
      frame_flush <= token_flush;
      frame_upper <= token_upper;
      frame_end <= token_end;
      frame_radio <= current_radio;
      frame_halves <= current_halves;
    end
  end

  // Regroup the frame into lanes
  // Bit t of lane i is frame bit (t div s) * R + i * s + t mod s, a fixed pattern for each group size
  // and stream count, so every lane bit is an OR of a few frame bits under the entry's one-hot codes.
  always_comb begin
    for (int group_bits = 1; group_bits <= 6; group_bits++) begin
      for (int stream_count = 1; stream_count <= 8; stream_count++) begin
        config_hot[(group_bits - 1) * 8 + stream_count - 1] = group_hot[group_bits - 1] && streams_hot[stream_count - 1];
      end
    end
  end

  always_comb begin
    lanes = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int position = 0; position < 64; position++) begin
        for (int group_bits = 1; group_bits <= 6; group_bits++) begin
          for (int stream_count = 1; stream_count <= 8; stream_count++) begin
            if (lane_source(group_bits, stream_count, lane, position) >= 0) begin
              lanes[lane][position] = lanes[lane][position]
                | (frame[lane_source(group_bits, stream_count, lane, position)]
                   & config_hot[(group_bits - 1) * 8 + stream_count - 1]);
            end
          end
        end
      end
    end
  end

  // Pack each stream
  for (genvar packer = 0; packer < 8; packer++) begin : g_packer
    stream_packer #(
      .INDEX (packer)
    ) u_packer (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .load          (load_entry),
      .load_base     (entry_base),
      .load_streams  (entry_streams),
      .group         (group),
      .offset        ((packer == 0) ? 6'd0 : bound[(packer == 0) ? 1 : packer]),
      .offset_end    (bound[packer + 1]),
      .end_partial   (end_partial),
      .token         (token_beat),
      .token_final   (final_beat),
      .token_delta   (delta),
      .phase_ahead   (phase_ahead),
      .remaining     (remaining),
      .lanes         (lanes),
      .beat_valid    (frame_beat),
      .beat_final    (frame_final),
      .flush         (frame_flush),
      .restart       (fetch_started),
      .restart_upper (frame_upper),
      .emit_valid    (emit_valid[packer]),
      .emit_address  (emit_address[packer]),
      .emit_data     (emit_data[packer])
    );
  end

  // Drive the store port from the packers' flops
  // Packer q writes buffer q div 4 of partition q mod 4.
  for (genvar partition = 0; partition < 4; partition++) begin : g_store
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      assign store_valid[partition][slot] = emit_valid[partition + 4 * slot];
      assign store_addr[partition][10 * slot +: 10] = emit_address[partition + 4 * slot];
      assign store_data[partition][64 * slot +: 64] = emit_data[partition + 4 * slot];
    end
  end

  // Queue the symbol with its last store writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_done <= 1'b0;
      symbol_radio <= 2'd0;
      symbol_halves <= 4'd0;
    end else begin
      symbol_done <= frame_flush && frame_end;
      symbol_radio <= frame_radio;
      symbol_halves <= frame_halves;
    end
  end

endmodule

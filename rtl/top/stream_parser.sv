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
    logic        mapped;
    logic        dropped;
  } beat_t;

  state_t state;

  // Input skid buffer
  beat_t       skid [2];
  logic        skid_write;
  logic        skid_read;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_slot;
  logic        at_first;
  logic        arriving_mapped;
  logic        arriving_dropped;
  logic        first_taken;
  logic [1:0]  first_radio;
  logic        head_valid;
  beat_t       head;
  logic        pop;
  logic [3:0]  radio_mapped;
  logic [3:0]  radio_dropped;

  // Symbol and entry state
  logic [1:0]  current_radio;
  logic        current_radio_a;
  logic        current_buffer;
  logic [3:0]  current_halves;
  logic [8:0]  entries_left;
  logic        entries_last;
  logic        seen_last;
  logic        bypass;
  logic [6:0]  beats_low;
  logic [5:0]  beats_high;
  logic        beats_low_zero;
  logic        final_beat;
  logic [7:0]  stream_active;
  phase_constants_t constants;
  logic [7:0][5:0]  phase;
  logic [7:0]       phase_low;
  logic [7:0]       phase_wrap;
  logic [7:0][6:0]  partial_soon;
  logic [7:0][2:0]  next_soon;
  logic [7:0][5:0]  shift_soon;
  logic [7:0][6:0]  count_now;
  logic [7:0][5:0]  shift_now;
  logic [7:0][6:0]  remaining;
  logic [7:0][5:0]  phase_step;
  logic [7:0]       next_low;
  logic        beats_clock;
  logic        entry_clock;
  logic        phase_clock;
  logic        walk_clock;
  logic        remaining_clock;

  // Entry fetch
  logic        fetch_start;
  logic        fetch_started;
  logic [2:0][2:0] busy_count;
  logic [2:0]  busy_start;
  logic        entry_valid;
  logic        entry_pop;
  logic [7:0]  entry_modulation_hot;
  logic [7:0]  entry_streams_hot;
  logic [3:0]  entry_streams;
  logic [2:0]  entry_first;
  logic [6:0]  entry_bits_low;
  logic [2:0]  first_packer;
  phase_constants_t staged_constants;
  phase_start_t [7:0] staged_start;
  logic [7:0]  staged_active;
  logic        staged_fresh;
  logic [12:0] entry_beats;
  logic        load_entry;
  logic        advance;

  // Token into the compaction stage
  logic        token_beat;
  logic        token_flush;
  logic        token_restart;
  logic        token_upper;
  logic        token_end;
  logic [7:0][6:0] token_take;

  logic        compact_beat;
  logic        compact_flush;
  logic        compact_restart;
  logic        compact_upper;
  logic        compact_end;
  logic [3:0]  compact_halves;
  logic [1:0]  compact_radio;
  logic [63:0] compact_data;
  logic [7:0]  compact_active;
  logic        compact_bypass;
  logic [7:0][5:0] compact_shift;
  logic [7:0][3:0] compact_shift_lead;
  logic [7:0][6:0] compact_take;

  logic        pack_flush;
  logic        pack_end;
  logic [3:0]  pack_halves;
  logic [1:0]  pack_radio;
  logic        rotate_flush;
  logic        rotate_end;
  logic [3:0]  rotate_halves;
  logic [1:0]  rotate_radio;
  logic        merge_flush;
  logic        merge_end;
  logic [3:0]  merge_halves;
  logic [1:0]  merge_radio;

  select_t     select;
  select_t     select_held;
  logic        select_load;
  logic        select_clock;
  logic        data_clock;
  logic [5:0]  group_hot;
  logic [7:0]  streams_hot;
  logic [7:0]       emit_valid;
  logic [7:0][9:0]  emit_address;
  logic [7:0][63:0] emit_data;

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

  // Find the selects that any pattern can set
  function automatic select_t select_used();
    select_t used;
    used = '0;
    for (int group_bits = 1; group_bits <= 6; group_bits++) begin
      for (int stream_count = 1; stream_count <= 8; stream_count++) begin
        used = used | select_pattern(group_bits, stream_count);
      end
    end
    return used;
  endfunction

  localparam select_t SELECT_USED = select_used();

  // Hold coded beats in a two-entry skid buffer
  // Each entry sits behind a clock gate that its write opens, so coded_valid reaches a gate pin
  // instead of 67 selects.
  assign head_valid = (skid_count != 2'd0);
  assign head = skid[skid_read];
  assign skid_write = coded_valid & coded_ready;
  assign skid_count_next = skid_count + 2'(skid_write) - 2'(pop);
  assign skid_slot = skid_read ^ (skid_count == 2'd1);

  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    logic skid_clock;
    beat_t held;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((skid_write & (skid_slot == 1'(slot))) | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= {coded_data, coded_radio, coded_last, arriving_mapped, arriving_dropped};
      end
    end

    assign skid[slot] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      coded_ready <= 1'b0;
      at_first <= 1'b1;
      first_taken <= 1'b0;
      first_radio <= 2'd0;
    end else begin
      if (skid_write) begin
        at_first <= coded_last;
      end
      first_taken <= skid_write && at_first && arriving_mapped;
      first_radio <= coded_radio;
      if (pop) begin
        skid_read <= ~skid_read;
      end
      skid_count <= skid_count_next;
      coded_ready <= (skid_count_next != 2'd2);
    end
  end

  // Decide per radio code whether a symbol is mapped or dropped
  // The flags lag CONTROL and ENTRIES by a cycle. A write of either meets a symbol's first beat
  // only where the interface leaves the order free. The reserved code 3 is always dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      radio_mapped <= 4'd0;
      radio_dropped <= 4'hF;
    end else begin
      for (int radio = 0; radio < 3; radio++) begin
        radio_mapped[radio] <= radio_enable[radio] && (radio_entries[radio] != 9'd0);
        radio_dropped[radio] <= !radio_enable[radio];
      end
      radio_mapped[3] <= 1'b0;
      radio_dropped[3] <= 1'b1;
    end
  end

  // Decide a symbol's fate when the port takes its first beat
  // A symbol whose first beat has been taken is mapped in full, even if its radio is stopped
  // while the beat waits for buffer space, and it counts as running from then on. The decision
  // travels with the beat through the skid buffer.
  assign arriving_mapped = radio_mapped[coded_radio];
  assign arriving_dropped = radio_dropped[coded_radio];

  // Fetch the entries of the symbol
  entry_fetch u_entry_fetch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .start                (fetch_started),
    .start_radio          (head.radio),
    .start_entries        (radio_entries[head.radio]),
    .table_request        (table_request),
    .table_select         (table_select),
    .table_index          (table_index),
    .table_grant          (table_grant),
    .table_read_valid     (table_read_valid),
    .table_read_data      (table_read_data),
    .entry_valid          (entry_valid),
    .entry_pop            (entry_pop),
    .entry_modulation_hot (entry_modulation_hot),
    .entry_streams_hot    (entry_streams_hot),
    .entry_streams        (entry_streams),
    .entry_first          (entry_first),
    .entry_bits_low       (entry_bits_low),
    .entry_beats          (entry_beats)
  );

  // Ask for buffer space at the first beat of a mapped symbol
  // The symbol queue grants in the same cycle, so two symbols never take the same half.
  assign allocate_request = (state == IDLE) && head_valid && head.mapped;
  assign allocate_whole = (head.radio == 2'd0);
  assign allocate_radio = head.radio;

  // Sequence symbols, entries and beats
  // Mark a radio busy from the first beat of a mapped symbol until the symbol is queued
  for (genvar radio = 0; radio < 3; radio++) begin : g_busy
    assign busy_start[radio] = first_taken && (first_radio == 2'(radio));
    assign radio_busy[radio] = (busy_count[radio] != 3'd0);
  end

  assign last_of_symbol = final_beat && entries_last;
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
        load_entry = entry_valid && staged_fresh;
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
        token_end = entries_last;
        load_entry = !entries_last && entry_valid && staged_fresh;
      end
      default: begin
      end
    endcase
  end

  assign entry_pop = load_entry;
  assign token_upper = !allocate_whole && allocate_half[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      current_radio <= 2'd0;
      current_radio_a <= 1'b0;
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

      // Count each radio's mapped symbols from their first beat until they reach the queue
      // Two first beats can wait in the skid buffer while one symbol is parsed and another is
      // flushed from the packers, so the count needs three bits. The count starts a cycle after
      // the first beat, and the entry fetch a cycle after the grant, while the first beat still
      // waits at the head.
      for (int radio = 0; radio < 3; radio++) begin
        busy_count[radio] <= busy_count[radio] + 3'(busy_start[radio]) - 3'(symbol_done && symbol_radio == 2'(radio));
      end

      case (state)
        // Take the symbol's figures in every idle cycle, so that the grant steers only the state
        IDLE: begin
          current_radio <= head.radio;
          current_radio_a <= allocate_whole;
          current_buffer <= !allocate_whole && allocate_half[1];
          current_halves <= allocate_whole ? 4'b1111 : (4'b0001 << allocate_half);
          entries_left <= radio_entries[head.radio];
          entries_last <= (radio_entries[head.radio] == 9'd1);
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

  // Stage the next entry's figures a cycle ahead
  // The staged figures follow the entry at the head of the fetch queue, and an entry loads only
  // once it has stayed there for a cycle, so that they always belong to it.
  assign first_packer = entry_first + ((current_radio_a || !current_buffer) ? 3'd0 : 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_fresh <= 1'b0;
    end else begin
      staged_fresh <= entry_valid && !entry_pop && (state != IDLE);
    end
  end

  always_ff @(posedge clk) begin
    phase_start_t [7:0] starts;
    starts = phase_start_select(entry_modulation_hot, entry_streams_hot);
    staged_constants <= phase_constants_select(entry_modulation_hot, entry_streams_hot);
    for (int stream = 0; stream < 8; stream++) begin
      logic [2:0] index;
      index = 3'(stream) - first_packer;
      staged_start[stream] <= starts[index];
      staged_active[stream] <= (3'(stream) >= first_packer) && ({1'b0, index} < entry_streams) &&
                               (current_radio_a || (stream / 4) == int'(current_buffer));
    end
  end

  // Load an entry and walk the stream phases
  // A stream's phase is where a beat starts within the stream's round of groups. Its count in
  // a beat is share + (wrap ? s : 0) - min(phase, s) + min(next phase, s), and its group starts
  // at bit (phase < s ? 0 : R) - phase of the beat. The walk runs two beats ahead of the beat
  // being sent and keeps each comparison in a flag, so that every step is one short add.
  clock_gate u_beats_gate (
    .clk       (clk),
    .enable    (load_entry | token_beat | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (beats_clock)
  );

  always_ff @(posedge beats_clock) begin
    if (!rst_n) begin
      beats_low <= 7'd0;
      beats_high <= 6'd0;
      beats_low_zero <= 1'b0;
      final_beat <= 1'b0;
      stream_active <= 8'd0;
    end else if (load_entry) begin
      beats_low <= entry_beats[6:0];
      beats_high <= entry_beats[12:7];
      beats_low_zero <= (entry_beats[6:0] == 7'd0);
      final_beat <= (entry_beats == 13'd1);
      stream_active <= staged_active;

    // Count the beats of the entry in two halves
    // The upper half steps on a flag kept from the cycle before, so neither half needs a long borrow.
    end else begin
      if (beats_low_zero) begin
        beats_high <= beats_high - 6'd1;
      end
      beats_low <= beats_low - 7'd1;
      beats_low_zero <= (beats_low == 7'd1);
      final_beat <= (beats_high == 6'd0) && (beats_low == 7'd2);
    end
  end

  // Walk the phases without a reset
  // Every value here is loaded with the entry and primed before the entry's first beat. Each
  // group sits behind its own clock gate, so that the load and step enables drive one gate pin
  // instead of a select at every flop.
  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (load_entry),
    .scan_en   (scan_en),
    .gated_clk (entry_clock)
  );

  clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (load_entry | advance),
    .scan_en   (scan_en),
    .gated_clk (phase_clock)
  );

  clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (walk_clock)
  );

  clock_gate u_remaining_gate (
    .clk       (clk),
    .enable    (load_entry | token_beat),
    .scan_en   (scan_en),
    .gated_clk (remaining_clock)
  );

  always_ff @(posedge entry_clock) begin
    streams_hot <= entry_streams_hot;
    bypass <= entry_streams_hot[0];
    constants <= staged_constants;
    for (int group_bits = 1; group_bits <= 6; group_bits++) begin
      group_hot[group_bits - 1] <= 1'b0;
      for (int modulation_code = 0; modulation_code < 8; modulation_code++) begin
        if (int'(group_size(3'(modulation_code))) == group_bits && entry_modulation_hot[modulation_code]) begin
          group_hot[group_bits - 1] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge phase_clock) begin
    for (int stream = 0; stream < 8; stream++) begin
      if (load_entry) begin
        phase[stream] <= staged_start[stream].phase;
        phase_low[stream] <= staged_start[stream].low;
        phase_wrap[stream] <= staged_start[stream].wrap;
      end else begin
        phase[stream] <= phase[stream] + phase_step[stream];
        phase_low[stream] <= next_low[stream];
        phase_wrap[stream] <= {1'b0, phase[stream]} >= (phase_wrap[stream] ? constants.wrap_wrap : constants.wrap_plain);
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < 8; stream++) begin
      phase_step[stream] = phase_wrap[stream] ? constants.step_wrap : constants.step;
      next_low[stream] = {1'b0, phase[stream]} < (phase_wrap[stream] ? constants.low_wrap : constants.low_plain);
    end
  end

  always_ff @(posedge walk_clock) begin
    for (int stream = 0; stream < 8; stream++) begin
      logic [2:0] low_now;
      low_now = phase_low[stream] ? phase[stream][2:0] : constants.group;
      partial_soon[stream] <= (phase_wrap[stream] ? constants.share_high : constants.share) - {4'd0, low_now};
      next_soon[stream] <= next_low[stream] ? (phase[stream][2:0] + phase_step[stream][2:0]) : constants.group;
      shift_soon[stream] <= (phase_low[stream] ? 6'd5 : constants.shift_high) - phase[stream];
      if (bypass) begin
        count_now[stream] <= 7'd64;
        shift_now[stream] <= 6'd5;
      end else begin
        count_now[stream] <= partial_soon[stream] + {4'd0, next_soon[stream]};
        shift_now[stream] <= shift_soon[stream];
      end
    end
  end

  always_ff @(posedge remaining_clock) begin
    for (int stream = 0; stream < 8; stream++) begin
      remaining[stream] <= load_entry ? entry_bits_low : (remaining[stream] - count_now[stream]);
    end
  end

  // Take the stream's count, or what is left of the entry in its last beat
  always_comb begin
    for (int stream = 0; stream < 8; stream++) begin
      if (!stream_active[stream]) begin
        token_take[stream] = 7'd0;
      end else if (final_beat) begin
        token_take[stream] = remaining[stream];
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
      compact_upper <= 1'b0;
      compact_end <= 1'b0;
      compact_halves <= 4'd0;
      compact_radio <= 2'd0;
      compact_active <= 8'd0;
      compact_bypass <= 1'b0;
      compact_shift <= '0;
      compact_shift_lead <= '0;
      compact_take <= '0;
    end else begin
      compact_beat <= token_beat;
      compact_flush <= token_flush;
      compact_restart <= token_restart;
      compact_upper <= token_upper;
      compact_end <= token_end;
      compact_halves <= current_halves;
      compact_radio <= current_radio;
      compact_active <= stream_active;
      compact_bypass <= bypass;
      compact_take <= token_take;
      for (int stream = 0; stream < 8; stream++) begin
        compact_shift[stream] <= shift_now[stream];
        compact_shift_lead[stream] <= {4{shift_now[stream][5]}};
      end
    end
  end

  // Register the beat's data only for a beat
  // After an early coded_last the packers take zero bits, so the data is cleared for padding.
  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (token_beat | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (!rst_n || seen_last) begin
      compact_data <= 64'd0;
    end else begin
      compact_data <= head.data;
    end
  end

  // Decode the compaction selects of the entry
  logic [47:0] pattern_match;
  select_t [47:0] pattern_select;

  for (genvar group_bits = 1; group_bits <= 6; group_bits++) begin : g_group
    for (genvar stream_count = 1; stream_count <= 8; stream_count++) begin : g_streams
      localparam int INDEX = (group_bits - 1) * 8 + stream_count - 1;
      localparam select_t PATTERN = select_pattern(group_bits, stream_count);
      assign pattern_match[INDEX] = group_hot[group_bits - 1] && streams_hot[stream_count - 1];
      assign pattern_select[INDEX] = pattern_match[INDEX] ? PATTERN : '0;
    end
  end

  always_comb begin
    select = '0;
    for (int index = 0; index < 48; index++) begin
      select = select | pattern_select[index];
    end
  end

  // Register the selects one cycle after an entry loads
  // The compaction stage uses them two cycles after the token stage, and the next entry's first
  // beat reaches it no sooner than four cycles after its load. Only selects that some pattern
  // sets get a flop. They have no reset, because no beat reaches the compaction stage before
  // the first entry has loaded them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_load <= 1'b0;
    end else begin
      select_load <= load_entry;
    end
  end

  clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_load),
    .scan_en   (scan_en),
    .gated_clk (select_clock)
  );

  for (genvar stage = 0; stage < 6; stage++) begin : g_select_stage
    for (genvar position = 0; position < 69; position++) begin : g_select_bit
      if (SELECT_USED[stage][position]) begin : g_held
        always_ff @(posedge select_clock) begin
          select_held[stage][position] <= select[stage][position];
        end
      end else begin : g_unused
        assign select_held[stage][position] = 1'b0;
      end
    end
  end

  // Carry the symbol's end through the packing stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_flush <= 1'b0;
      pack_end <= 1'b0;
      pack_halves <= 4'd0;
      pack_radio <= 2'd0;
      rotate_flush <= 1'b0;
      rotate_end <= 1'b0;
      rotate_halves <= 4'd0;
      rotate_radio <= 2'd0;
      merge_flush <= 1'b0;
      merge_end <= 1'b0;
      merge_halves <= 4'd0;
      merge_radio <= 2'd0;
    end else begin
      pack_flush <= compact_flush;
      pack_end <= compact_end;
      pack_halves <= compact_halves;
      pack_radio <= compact_radio;
      rotate_flush <= pack_flush;
      rotate_end <= pack_end;
      rotate_halves <= pack_halves;
      rotate_radio <= pack_radio;
      merge_flush <= rotate_flush;
      merge_end <= rotate_end;
      merge_halves <= rotate_halves;
      merge_radio <= rotate_radio;
    end
  end

  // Pack each stream
  for (genvar stream = 0; stream < 8; stream++) begin : g_packer
    stream_packer u_packer (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .beat_data       (compact_data),
      .beat_valid      (compact_beat),
      .beat_active     (compact_active[stream]),
      .beat_shift      (compact_shift[stream]),
      .beat_shift_lead (compact_shift_lead[stream]),
      .beat_take       (compact_take[stream]),
      .beat_bypass     (compact_bypass),
      .beat_flush      (compact_flush),
      .beat_restart    (compact_restart),
      .beat_upper      (compact_upper),
      .select          (select_held),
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
      symbol_halves <= 4'd0;
    end else begin
      for (int partition = 0; partition < 4; partition++) begin
        for (int slot = 0; slot < 2; slot++) begin
          store_valid[partition][slot] <= emit_valid[partition + 4 * slot];
        end
      end
      symbol_done <= merge_flush && merge_end;
      symbol_radio <= merge_radio;
      symbol_halves <= merge_halves;
    end
  end

endmodule

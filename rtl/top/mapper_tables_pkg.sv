// Mapper table constants

package mapper_tables_pkg;

  // Data tones per stream by RU code
  function automatic logic [11:0] data_tones(input logic [2:0] ru);
    case (ru)
      3'd0: data_tones = 12'd24;
      3'd1: data_tones = 12'd48;
      3'd2: data_tones = 12'd102;
      3'd3: data_tones = 12'd234;
      3'd4: data_tones = 12'd468;
      3'd5: data_tones = 12'd980;
      3'd6: data_tones = 12'd1960;
      default: data_tones = 12'd3920;
    endcase
  endfunction

  // Coded bits per tone by modulation code
  // Code 7 is outside the specification and is treated as 4096-QAM.
  function automatic logic [3:0] tone_bits(input logic [2:0] modulation);
    case (modulation)
      3'd0: tone_bits = 4'd1;
      3'd1: tone_bits = 4'd2;
      3'd2: tone_bits = 4'd4;
      3'd3: tone_bits = 4'd6;
      3'd4: tone_bits = 4'd8;
      3'd5: tone_bits = 4'd10;
      default: tone_bits = 4'd12;
    endcase
  endfunction

  // Stream parser group size
  function automatic logic [2:0] group_size(input logic [2:0] modulation);
    logic [3:0] bits;
    bits = tone_bits(modulation);
    group_size = (bits == 4'd1) ? 3'd1 : bits[3:1];
  endfunction

  // Coded bits per stream of one entry
  function automatic logic [15:0] stream_bits(input logic [2:0] ru, input logic [2:0] modulation);
    stream_bits = 16'(data_tones(ru) * tone_bits(modulation));
  endfunction

  // Store words per stream of one entry
  function automatic logic [9:0] stream_words(input logic [2:0] ru, input logic [2:0] modulation);
    logic [15:0] bits;
    bits = stream_bits(ru, modulation);
    stream_words = 10'((bits + 16'd63) >> 6);
  endfunction

  // Look up the stream sizes by RU and modulation code
  // A table indexed by both codes keeps a multiplier out of the logic. Three times each figure is
  // kept too, for the beat count of a user with three streams or more.
  typedef struct packed {
    logic [9:0]  words;
    logic [11:0] words_three;
    logic [5:0]  tail;
    logic [7:0]  tail_three;
    logic [6:0]  bits_low;
  } stream_size_t;

  function automatic stream_size_t stream_size(input logic [2:0] ru, input logic [2:0] modulation);
    logic [15:0] bits;
    stream_size_t size;
    bits = stream_bits(ru, modulation);
    size.words = bits[15:6];
    size.words_three = 12'(3 * int'(bits[15:6]));
    size.tail = bits[5:0];
    size.tail_three = 8'(3 * int'(bits[5:0]));
    size.bits_low = bits[6:0];
    return size;
  endfunction

  // Select table rows by one-hot codes
  // Each output bit is then an OR of AND terms, a few gates deep.
  function automatic stream_size_t stream_size_select(input logic [7:0] ru_hot, input logic [7:0] modulation_hot);
    stream_size_select = '0;
    for (int ru_code = 0; ru_code < 8; ru_code++) begin
      for (int modulation_code = 0; modulation_code < 8; modulation_code++) begin
        if (ru_hot[ru_code] && modulation_hot[modulation_code]) begin
          stream_size_select = stream_size_select | stream_size(3'(ru_code), 3'(modulation_code));
        end
      end
    end
  endfunction

  // Look up the store words per stream
  function automatic logic [9:0] stream_words_table(input logic [2:0] ru, input logic [2:0] modulation);
    stream_words_table = 10'd0;
    for (int ru_code = 0; ru_code < 8; ru_code++) begin
      for (int modulation_code = 0; modulation_code < 8; modulation_code++) begin
        if (ru == 3'(ru_code) && modulation == 3'(modulation_code)) begin
          stream_words_table = stream_words(3'(ru_code), 3'(modulation_code));
        end
      end
    end
  endfunction

  // Constants of the stream parser's phase walk
  // For a user of N_SS streams and group size s, a round of the encoder's bits is R = s * N_SS bits,
  // a beat holds 64 div R whole rounds and 64 mod R bits more, and the phase of a stream is where the
  // beat starts within that stream's round, counted from the start of its own group.
  typedef struct packed {
    logic [2:0] group;
    logic [5:0] step;
    logic [5:0] step_wrap;
    logic [6:0] share;
    logic [6:0] share_high;
    logic [6:0] low_plain;
    logic [6:0] low_wrap;
    logic [6:0] wrap_plain;
    logic [6:0] wrap_wrap;
    logic [5:0] shift_high;
  } phase_constants_t;

  typedef struct packed {
    logic       wrap;
    logic       low;
    logic [5:0] phase;
  } phase_start_t;

  // Clamp a comparison bound to 0 to 64, since a phase lies between 0 and 47
  function automatic logic [6:0] bound(input int value);
    return 7'((value < 0) ? 0 : (value > 64) ? 64 : value);
  endfunction

  function automatic phase_constants_t phase_constants(input int group_bits, input int stream_count);
    int round;
    int step;
    phase_constants_t constants;
    round = group_bits * stream_count;
    step = 64 % round;
    constants.group = 3'(group_bits);
    constants.step = 6'(step);
    constants.step_wrap = 6'(step - round + 64);
    constants.share = 7'((64 / round) * group_bits);
    constants.share_high = 7'((64 / round) * group_bits + group_bits);
    constants.low_plain = bound(group_bits - step);
    constants.low_wrap = bound(round + group_bits - step);
    constants.wrap_plain = bound(round - 2 * step);
    constants.wrap_wrap = bound(2 * round - 2 * step);
    constants.shift_high = 6'(round + 5);
    return constants;
  endfunction

  // Start phase of the stream with index j within its user
  function automatic phase_start_t phase_start(input int group_bits, input int stream_count, input int index);
    int round;
    int phase;
    phase_start_t start;
    round = group_bits * stream_count;
    phase = (index == 0 || index >= stream_count) ? 0 : round - index * group_bits;
    start.phase = 6'(phase);
    start.low = (phase < group_bits);
    start.wrap = (phase >= round - 64 % round);
    return start;
  endfunction

  // Tabulate the phase figures at elaboration
  // The lookups below then only select table entries, so no divider reaches the logic even where a
  // reader does not fold the arithmetic of a function called from a loop.
  function automatic phase_constants_t [7:0][7:0] phase_constants_table();
    for (int modulation_code = 0; modulation_code < 8; modulation_code++) begin
      for (int stream_count = 1; stream_count <= 8; stream_count++) begin
        phase_constants_table[modulation_code][stream_count - 1] =
          phase_constants(int'(group_size(3'(modulation_code))), stream_count);
      end
    end
  endfunction

  function automatic phase_start_t [7:0][7:0][7:0] phase_start_table();
    for (int modulation_code = 0; modulation_code < 8; modulation_code++) begin
      for (int stream_count = 1; stream_count <= 8; stream_count++) begin
        for (int index = 0; index < 8; index++) begin
          phase_start_table[modulation_code][stream_count - 1][index] =
            phase_start(int'(group_size(3'(modulation_code))), stream_count, index);
        end
      end
    end
  endfunction

  localparam phase_constants_t [7:0][7:0] PHASE_CONSTANTS = phase_constants_table();
  localparam phase_start_t [7:0][7:0][7:0] PHASE_STARTS = phase_start_table();

  // Look up the phase figures by one-hot modulation code and stream count
  function automatic phase_constants_t phase_constants_select(input logic [7:0] modulation_hot,
                                                              input logic [7:0] streams_hot);
    phase_constants_select = '0;
    for (int modulation_code = 0; modulation_code < 8; modulation_code++) begin
      for (int stream_count = 1; stream_count <= 8; stream_count++) begin
        if (modulation_hot[modulation_code] && streams_hot[stream_count - 1]) begin
          phase_constants_select = phase_constants_select | PHASE_CONSTANTS[modulation_code][stream_count - 1];
        end
      end
    end
  endfunction

  function automatic phase_start_t [7:0] phase_start_select(input logic [7:0] modulation_hot,
                                                            input logic [7:0] streams_hot);
    phase_start_select = '0;
    for (int modulation_code = 0; modulation_code < 8; modulation_code++) begin
      for (int stream_count = 1; stream_count <= 8; stream_count++) begin
        if (modulation_hot[modulation_code] && streams_hot[stream_count - 1]) begin
          phase_start_select = phase_start_select | PHASE_STARTS[modulation_code][stream_count - 1];
        end
      end
    end
  endfunction

endpackage

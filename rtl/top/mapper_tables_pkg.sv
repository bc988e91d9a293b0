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
  // kept too, for the beat count of a user with three streams. Every B is even, so the tail of
  // leftover bits keeps bits 5 to 1, and a threefold figure drops the bit 0 that it shares with
  // the figure itself.
  typedef struct packed {
    logic [9:0]  words;
    logic [11:1] words_three;
    logic [5:1]  tail;
    logic [7:2]  tail_three;
  } stream_size_t;

  function automatic stream_size_t stream_size(input logic [2:0] ru, input logic [2:0] modulation);
    logic [15:0] bits;
    logic [11:0] words_three;
    logic [7:0]  tail_three;
    stream_size_t size;
    bits = stream_bits(ru, modulation);
    words_three = 12'(3 * int'(bits[15:6]));
    tail_three = 8'(3 * int'(bits[5:0]));
    size.words = bits[15:6];
    size.words_three = words_three[11:1];
    size.tail = bits[5:1];
    size.tail_three = tail_three[7:2];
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

  // Figures of the stream parser's beat walk
  // A round holds R = s * N_SS bits, one group of s bits for each stream. Beat k of an entry starts
  // at bit p = 64k mod R of round floor(64k/R). The phase steps by 64 mod R in a beat and wraps where
  // it reaches wrap_at = R - 64 mod R, and the stream bits of whole rounds in a beat are share, or
  // share_high where the phase wraps. The step stays below 32. A share of 64 belongs only to a single
  // stream, whose phase never wraps, so only the lower six bits of each share are kept.
  typedef struct packed {
    logic [4:0] step;
    logic [5:0] wrap_at;
    logic [5:0] share;
    logic [5:0] share_high;
  } walk_figures_t;

  // Parser group of an entry, 1 for a single stream since one stream takes every bit in order
  function automatic int parser_group(input int modulation_code, input int stream_count);
    return (stream_count == 1) ? 1 : int'(group_size(3'(modulation_code)));
  endfunction

  function automatic walk_figures_t walk_figures(input int group_bits, input int stream_count);
    int round;
    int step;
    walk_figures_t figures;
    round = group_bits * stream_count;
    step = 64 % round;
    figures.step = 5'(step);
    figures.wrap_at = 6'(round - step);
    figures.share = 6'((64 / round) * group_bits);
    figures.share_high = 6'((64 / round) * group_bits + group_bits);
    return figures;
  endfunction

  // Tabulate the walk figures at elaboration
  // The lookup below then only selects table rows, so no divider reaches the logic.
  function automatic walk_figures_t [7:0][7:0] walk_figures_table();
    for (int modulation_code = 0; modulation_code < 8; modulation_code++) begin
      for (int stream_count = 1; stream_count <= 8; stream_count++) begin
        walk_figures_table[modulation_code][stream_count - 1] =
          walk_figures(parser_group(modulation_code, stream_count), stream_count);
      end
    end
  endfunction

  localparam walk_figures_t [7:0][7:0] WALK_FIGURES = walk_figures_table();

  // Look up the walk figures by one-hot modulation code and stream count
  function automatic walk_figures_t walk_figures_select(input logic [7:0] modulation_hot,
                                                        input logic [7:0] streams_hot);
    walk_figures_select = '0;
    for (int modulation_code = 0; modulation_code < 8; modulation_code++) begin
      for (int stream_count = 1; stream_count <= 8; stream_count++) begin
        if (modulation_hot[modulation_code] && streams_hot[stream_count - 1]) begin
          walk_figures_select = walk_figures_select | WALK_FIGURES[modulation_code][stream_count - 1];
        end
      end
    end
  endfunction

  // Frame bit that gives bit t of lane i, or -1
  // The frame starts on a round boundary, so stream i owns frame bits r * R + i * s + j (j < s). A lane
  // holds 37 bits where N_SS is 2 or more and 64 bits for a single stream, and no frame bit lies past
  // 64 + R - 2.
  function automatic int lane_source(input int group_bits, input int stream_count, input int lane, input int position);
    int round;
    int source;
    round = group_bits * stream_count;
    if (lane >= stream_count || (stream_count == 1 && group_bits != 1)) begin
      return -1;
    end
    if (position >= ((stream_count == 1) ? 64 : 37)) begin
      return -1;
    end
    source = (position / group_bits) * round + lane * group_bits + position % group_bits;
    return (source < 64 + round - 1) ? source : -1;
  endfunction

endpackage

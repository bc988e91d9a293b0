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

  // Look up either figure by RU and modulation code
  // A table indexed by both codes keeps a multiplier out of the logic.
  function automatic logic [15:0] stream_bits_table(input logic [2:0] ru, input logic [2:0] modulation);
    stream_bits_table = 16'd0;
    for (int ru_code = 0; ru_code < 8; ru_code++) begin
      for (int modulation_code = 0; modulation_code < 8; modulation_code++) begin
        if (ru == 3'(ru_code) && modulation == 3'(modulation_code)) begin
          stream_bits_table = stream_bits(3'(ru_code), 3'(modulation_code));
        end
      end
    end
  endfunction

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

endpackage

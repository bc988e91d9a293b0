// Parser entry fetch

module entry_fetch
  import mapper_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [1:0]  start_radio,
  input  logic [8:0]  start_entries,

  output logic        table_request,
  output logic [1:0]  table_select,
  output logic [7:0]  table_index,
  input  logic        table_grant,
  input  logic        table_read_valid,
  input  logic [31:0] table_read_data,

  output logic        entry_valid,
  input  logic        entry_pop,
  output logic [7:0]  entry_modulation_hot,
  output logic [7:0]  entry_streams_hot,
  output logic [3:0]  entry_streams,
  output logic [2:0]  entry_first,
  output logic [6:1]  entry_bits_low,
  output logic [5:1]  entry_final_bits,
  output logic [12:0] entry_beats
);

  typedef enum logic [3:0] {
    IDLE,
    RU_ASK,
    RU_WAIT,
    USER_ASK,
    USER_WAIT,
    SIZE,
    PART,
    SPLIT,
    JOIN,
    ROUND,
    PUSH
  } state_t;

  typedef struct packed {
    logic [7:0]  modulation_hot;
    logic [7:0]  streams_hot;
    logic [3:0]  streams;
    logic [2:0]  first;
    logic [6:1]  bits_low;
    logic [5:1]  final_bits;
    logic [12:0] beats;
  } entry_t;

  state_t state;
  logic [1:0] radio;
  logic [8:0] entries_to_go;
  logic       entry_final;
  logic [8:0] entry_number;
  logic [7:0] ru_hot;
  logic [5:0] user;
  logic [7:0] modulation_hot;
  logic [7:0] streams_hot;
  logic [2:0] first;
  logic [3:0] streams;
  stream_size_t size;
  logic [11:0] words_low;
  logic [12:2] words_high;
  logic [7:1]  tail_low;
  logic [8:3]  tail_high;
  logic [7:0]  sum_low;
  logic [5:0]  sum_high;
  logic [7:0]  beats_low;
  logic [8:1]  tail_sum;
  logic [3:0]  tail_beats;
  entry_t head;
  entry_t tail;
  logic head_valid;
  logic tail_valid;
  logic take;
  logic head_clock;
  logic tail_clock;
  entry_t next_entry;
  logic push;

  // Walk the radio's entries
  // The beat count ceil(N_SS * B / 64) is built over five cycles from whole words and leftover
  // bits, so that no cycle holds a wide adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      radio <= 2'd0;
      entries_to_go <= 9'd0;
      entry_final <= 1'b0;
      entry_number <= 9'd0;
      ru_hot <= 8'd0;
      user <= 6'd0;
      modulation_hot <= 8'd0;
      streams_hot <= 8'd0;
      first <= 3'd0;
      streams <= 4'd1;
      size <= '0;
      words_low <= 12'd0;
      words_high <= 11'd0;
      tail_low <= 7'd0;
      tail_high <= 6'd0;
      sum_low <= 8'd0;
      sum_high <= 6'd0;
      beats_low <= 8'd0;
      tail_sum <= 8'd0;
      tail_beats <= 4'd0;
    end else begin
      case (state)
        // Take the symbol's figures in every idle cycle, so that the start steers only the state
        IDLE: begin
          radio <= start_radio;
          entries_to_go <= start_entries;
          entry_final <= (start_entries == 9'd1);
          entry_number <= 9'd0;
          if (start) begin
            state <= RU_ASK;
          end
        end

        RU_ASK: begin
          if (table_grant) begin
            state <= RU_WAIT;
          end
        end

        RU_WAIT: begin
          if (table_read_valid) begin
            ru_hot <= 8'd1 << table_read_data[2:0];
            user <= table_read_data[20:15];
            state <= USER_ASK;
          end
        end

        USER_ASK: begin
          if (table_grant) begin
            state <= USER_WAIT;
          end
        end

        USER_WAIT: begin
          if (table_read_valid) begin
            modulation_hot <= 8'd1 << table_read_data[3:1];
            streams_hot <= 8'd1 << table_read_data[9:7];
            first <= table_read_data[6:4];
            streams <= {1'b0, table_read_data[9:7]} + 4'd1;
            state <= SIZE;
          end
        end

        SIZE: begin
          size <= stream_size_select(ru_hot, modulation_hot);
          state <= PART;
        end

        // Take one to three times the stream size, and four or eight times
        // B is even, and bit 0 of three times a figure is bit 0 of the figure, so neither is kept.
        // The fourfold and eightfold parts have two zero bits at the bottom, which are not kept.
        PART: begin
          case (streams[1:0])
            2'd1: begin
              words_low <= {2'd0, size.words};
              tail_low <= {2'd0, size.tail};
            end
            2'd2: begin
              words_low <= {1'b0, size.words, 1'b0};
              tail_low <= {1'b0, size.tail, 1'b0};
            end
            2'd3: begin
              words_low <= {size.words_three, size.words[0]};
              tail_low <= {size.tail_three, size.tail[1]};
            end
            default: begin
              words_low <= 12'd0;
              tail_low <= 7'd0;
            end
          endcase
          words_high <= streams[3] ? {size.words, 1'b0} : (streams[2] ? {1'b0, size.words} : 11'd0);
          tail_high <= streams[3] ? {size.tail, 1'b0} : (streams[2] ? {1'b0, size.tail} : 6'd0);
          state <= SPLIT;
        end

        SPLIT: begin
          sum_low <= {1'b0, words_low[6:0]} + {1'b0, words_high[6:2], 2'd0};
          tail_sum <= {1'b0, tail_low} + {tail_high, 2'd0};
          state <= JOIN;
        end

        JOIN: begin
          sum_high <= {1'b0, words_low[11:7]} + words_high[12:7] + {5'd0, sum_low[7]};
          tail_beats <= {1'b0, tail_sum[8:6]} + {3'd0, (tail_sum[5:1] != 5'd0)};
          state <= ROUND;
        end

        ROUND: begin
          beats_low <= {1'b0, sum_low[6:0]} + {4'd0, tail_beats};
          state <= PUSH;
        end

        default: begin
          if (push) begin
            entry_number <= entry_number + 9'd1;
            entries_to_go <= entries_to_go - 9'd1;
            entry_final <= (entries_to_go == 9'd2);
            state <= entry_final ? IDLE : RU_ASK;
          end
        end
      endcase
    end
  end

  assign table_request = (state == RU_ASK) || (state == USER_ASK);
  assign table_select = (state == USER_ASK) ? 2'd3 : radio;
  assign table_index = (state == USER_ASK) ? {2'd0, user} : entry_number[7:0];

  // Queue the entry
  always_comb begin
    next_entry.modulation_hot = modulation_hot;
    next_entry.streams_hot = streams_hot;
    next_entry.streams = streams;
    next_entry.first = first;
    next_entry.bits_low = {size.words[0], size.tail};
    next_entry.final_bits = tail_sum[5:1];
    next_entry.beats = {sum_high + {5'd0, beats_low[7]}, beats_low[6:0]};
  end

  // Keep the oldest entry in the output register
  // The parser reads it straight from flops, and the second slot only waits behind it. Both
  // slots sit behind clock gates, so that a pop drives two gate pins instead of every select.
  assign push = (state == PUSH) && !(head_valid && tail_valid);
  assign take = entry_pop && head_valid;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (take | !head_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (push | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (tail_clock)
  );

  always_ff @(posedge head_clock) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= tail_valid ? tail : next_entry;
    end
  end

  always_ff @(posedge tail_clock) begin
    if (!rst_n) begin
      tail <= '0;
    end else begin
      tail <= next_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (take || !head_valid) begin
        head_valid <= tail_valid || push;
        tail_valid <= tail_valid && push;
      end else if (push) begin
        tail_valid <= 1'b1;
      end
    end
  end

  assign entry_valid = head_valid;
  assign entry_modulation_hot = head.modulation_hot;
  assign entry_streams_hot = head.streams_hot;
  assign entry_streams = head.streams;
  assign entry_first = head.first;
  assign entry_bits_low = head.bits_low;
  assign entry_final_bits = head.final_bits;
  assign entry_beats = head.beats;

endmodule

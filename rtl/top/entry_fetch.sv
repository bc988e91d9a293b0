// Parser entry fetch

module entry_fetch
  import mapper_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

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
  output logic [2:0]  entry_group,
  output logic [3:0]  entry_streams,
  output logic [2:0]  entry_first,
  output logic [15:0] entry_bits,
  output logic [12:0] entry_beats,
  output logic [5:0]  entry_round,
  output logic [5:0]  entry_remainder,
  output logic [6:0]  entry_share
);

  typedef enum logic [3:0] {
    IDLE,
    RU_ASK,
    RU_WAIT,
    USER_ASK,
    USER_WAIT,
    SIZE,
    COUNT,
    TOTAL,
    PUSH
  } state_t;

  localparam int DEPTH = 2;

  typedef struct packed {
    logic [2:0]  group;
    logic [3:0]  streams;
    logic [2:0]  first;
    logic [15:0] bits;
    logic [12:0] beats;
    logic [5:0]  round;
    logic [5:0]  remainder;
    logic [6:0]  share;
  } entry_t;

  state_t state;
  logic [1:0] radio;
  logic [8:0] entry_count;
  logic [8:0] entry_number;
  logic [2:0] ru;
  logic [5:0] user;
  logic [2:0] modulation;
  logic [2:0] first;
  logic [3:0] streams;
  logic [2:0] group;
  logic [15:0] bits;
  logic [5:0] round;
  logic [18:0] total;
  logic [17:0] total_low;
  logic [18:0] total_high;
  logic [5:0]  remainder;
  logic [6:0]  share;
  entry_t fifo [DEPTH];
  logic write_pointer;
  logic read_pointer;
  logic [1:0] count;
  entry_t next_entry;
  logic push;

  // Divide 64 by a round length
  function automatic logic [5:0] remainder_of_beat(input logic [5:0] length);
    remainder_of_beat = 6'd0;
    for (int value = 1; value < 64; value++) begin
      if (length == 6'(value)) begin
        remainder_of_beat = 6'(64 % value);
      end
    end
  endfunction

  function automatic logic [6:0] rounds_of_beat(input logic [5:0] length);
    rounds_of_beat = 7'd64;
    for (int value = 1; value < 64; value++) begin
      if (length == 6'(value)) begin
        rounds_of_beat = 7'(64 / value);
      end
    end
  endfunction

  // Walk the radio's entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      radio <= 2'd0;
      entry_count <= 9'd0;
      entry_number <= 9'd0;
      ru <= 3'd0;
      user <= 6'd0;
      modulation <= 3'd0;
      first <= 3'd0;
      streams <= 4'd1;
      group <= 3'd1;
      bits <= 16'd0;
      round <= 6'd1;
      total <= 19'd0;
      total_low <= 18'd0;
      total_high <= 19'd0;
      remainder <= 6'd0;
      share <= 7'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            radio <= start_radio;
            entry_count <= start_entries;
            entry_number <= 9'd0;
            state <= (start_entries == 9'd0) ? IDLE : RU_ASK;
          end
        end

        RU_ASK: begin
          if (table_grant) begin
            state <= RU_WAIT;
          end
        end

        RU_WAIT: begin
          if (table_read_valid) begin
            ru <= table_read_data[2:0];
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
            modulation <= table_read_data[3:1];
            first <= table_read_data[6:4];
            streams <= {1'b0, table_read_data[9:7]} + 4'd1;
            state <= SIZE;
          end
        end

        SIZE: begin
          bits <= stream_bits_table(ru, modulation);
          group <= group_size(modulation);
          round <= 6'(group_size(modulation) * streams);
          state <= COUNT;
        end

        // Multiply by the stream count in two halves
        COUNT: begin
          total_low <= 18'(bits * streams[1:0]);
          total_high <= 19'(bits * streams[3:2]) << 2;
          remainder <= remainder_of_beat(round);
          share <= 7'(rounds_of_beat(round) * group);
          state <= TOTAL;
        end

        TOTAL: begin
          total <= {1'b0, total_low} + total_high;
          state <= PUSH;
        end

        default: begin
          if (push) begin
            entry_number <= entry_number + 9'd1;
            state <= (entry_number + 9'd1 == entry_count) ? IDLE : RU_ASK;
          end
        end
      endcase
    end
  end

  assign table_request = (state == RU_ASK) || (state == USER_ASK);
  assign table_select = (state == USER_ASK) ? 2'd3 : radio;
  assign table_index = (state == USER_ASK) ? {2'd0, user} : entry_number[7:0];

  // Queue the entry constants
  always_comb begin
    next_entry.group = group;
    next_entry.streams = streams;
    next_entry.first = first;
    next_entry.bits = bits;
    next_entry.beats = 13'((total + 19'd63) >> 6);
    next_entry.round = round;
    next_entry.remainder = remainder;
    next_entry.share = share;
  end

  assign push = (state == PUSH) && (count != 2'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        fifo[slot] <= '0;
      end
    end else begin
      if (push) begin
        fifo[write_pointer] <= next_entry;
        write_pointer <= ~write_pointer;
      end
      if (entry_pop && count != 2'd0) begin
        read_pointer <= ~read_pointer;
      end
      count <= count + 2'(push) - 2'(entry_pop && count != 2'd0);
    end
  end

  assign entry_valid = (count != 2'd0);
  assign entry_group = fifo[read_pointer].group;
  assign entry_streams = fifo[read_pointer].streams;
  assign entry_first = fifo[read_pointer].first;
  assign entry_bits = fifo[read_pointer].bits;
  assign entry_beats = fifo[read_pointer].beats;
  assign entry_round = fifo[read_pointer].round;
  assign entry_remainder = fifo[read_pointer].remainder;
  assign entry_share = fifo[read_pointer].share;

endmodule

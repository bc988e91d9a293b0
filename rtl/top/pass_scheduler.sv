// Pass scheduler

module pass_scheduler
  import mapper_tables_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             head_valid,
  input  logic [1:0]       head_radio,
  input  logic [3:0]       head_halves,
  output logic             pop,
  output logic             pop_empty,
  output logic             idle_next,
  input  logic [2:0][8:0]  radio_entries,
  output logic [2:0]       radio_busy,

  output logic             table_request,
  output logic [1:0]       table_select,
  output logic [7:0]       table_index,
  input  logic             table_grant,
  input  logic             table_read_valid,
  input  logic [31:0]      table_read_data,

  output logic             pass_push,
  output logic [1:0]       pass_radio,
  output logic             pass_slot,
  input  logic             pass_full,

  output logic [3:0]       job_valid,
  input  logic [3:0]       job_ready,
  output logic [3:0]       job_last,
  output logic [3:0]       job_buffer,
  output logic [3:0]       job_active,
  output logic [3:0][2:0]  job_ru,
  output logic [3:0]       job_coding,
  output logic [3:0][2:0]  job_modulation,
  output logic [3:0][2:0]  job_iss,
  output logic [3:0][9:0]  job_offset,
  output logic [3:0][11:0] job_tone_base
);

  typedef enum logic [2:0] {
    IDLE,
    PASS,
    RU_ASK,
    RU_WAIT,
    USER_ASK,
    USER_WAIT,
    ENTRY,
    LAST
  } state_t;

  state_t state;
  logic [1:0]  radio;
  logic        symbol_buffer;
  logic        symbol_upper;
  logic        pass_empty;
  logic        slot;
  logic        buffer;
  logic [8:0]  entries_to_go;
  logic        entry_final;
  logic [8:0]  entry_number;
  logic [2:0]  entry_ru;
  logic [11:0] entry_tone_base;
  logic [5:0]  entry_user;
  logic        entry_start;
  logic        user_coding;
  logic [2:0]  user_modulation;
  logic [9:0]  entry_words;
  logic [3:0]  user_covers;
  logic [3:0][2:1] user_index;
  logic        user_first_odd;
  logic [3:0][9:0] word_pointer;
  logic [3:0]      pointer_pending;
  logic [3:0]      pointer_carry;

  // RU being gathered
  logic            gathered;
  logic [2:0]      gather_ru;
  logic [11:0]     gather_tone_base;
  logic [3:0]      gather_active;
  logic [3:0]      gather_coding;
  logic [3:0][2:0] gather_modulation;
  logic [3:0][2:0] gather_iss;
  logic [3:0][9:0] gather_offset;

  logic        jobs_free;
  logic        send;
  logic        send_last;
  logic        common_last;
  logic        common_buffer;
  logic [2:0]  common_ru;
  logic [11:0] common_tone_base;

  assign jobs_free = (job_valid == 4'd0);

  // Walk the passes and the RU entries
  assign send = jobs_free && gathered && ((state == ENTRY && entry_start) || state == LAST);
  assign send_last = (state == LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      radio <= 2'd0;
      symbol_buffer <= 1'b0;
      symbol_upper <= 1'b0;
      pass_empty <= 1'b0;
      slot <= 1'b0;
      buffer <= 1'b0;
      entries_to_go <= 9'd0;
      entry_final <= 1'b0;
      entry_number <= 9'd0;
      entry_ru <= 3'd0;
      entry_tone_base <= 12'd0;
      entry_user <= 6'd0;
      entry_start <= 1'b0;
      user_coding <= 1'b0;
      user_modulation <= 3'd0;
      entry_words <= 10'd0;
      user_covers <= 4'd0;
      user_index <= '0;
      user_first_odd <= 1'b0;
      word_pointer <= '0;
      pointer_pending <= 4'd0;
      pointer_carry <= 4'd0;
      gathered <= 1'b0;
      gather_ru <= 3'd0;
      gather_tone_base <= 12'd0;
      gather_active <= 4'd0;
      gather_coding <= 4'd0;
      gather_modulation <= '0;
      gather_iss <= '0;
      gather_offset <= '0;
      radio_busy <= 3'd0;
    end else begin
      // Finish the upper half of each pointer's add a cycle after the lower half
      // The next entry reads the pointers no sooner than four cycles later.
      pointer_pending <= 4'd0;
      for (int partition = 0; partition < 4; partition++) begin
        if (pointer_pending[partition]) begin
          word_pointer[partition][9:5] <= word_pointer[partition][9:5] + entry_words[9:5] +
                                          {4'd0, pointer_carry[partition]};
        end
      end

      case (state)
        IDLE: begin
          if (head_valid) begin
            radio <= head_radio;
            symbol_buffer <= head_halves[2] | head_halves[3];
            symbol_upper <= head_halves[1] | head_halves[3];
            pass_empty <= pop_empty;
            slot <= 1'b0;
            radio_busy[head_radio] <= 1'b1;
            state <= PASS;
          end
        end

        // Start the word pointers at the base of the symbol's half
        // A pass with no entries sends nothing. The symbol queue freed its buffer space at once.
        PASS: begin
          buffer <= (radio == 2'd0) ? slot : symbol_buffer;
          entries_to_go <= radio_entries[radio];
          entry_final <= (radio_entries[radio] == 9'd1);
          entry_number <= 9'd0;
          word_pointer <= {4{(radio != 2'd0) && symbol_upper, 9'd0}};
          gathered <= 1'b0;
          gather_active <= 4'd0;
          if (pass_empty) begin
            if (radio == 2'd0 && !slot) begin
              slot <= 1'b1;
            end else begin
              radio_busy[radio] <= 1'b0;
              state <= IDLE;
            end
          end else if (!pass_full) begin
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
            entry_ru <= table_read_data[2:0];
            entry_tone_base <= table_read_data[14:3];
            entry_user <= table_read_data[20:15];
            entry_start <= table_read_data[21];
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
            user_coding <= table_read_data[0];
            user_modulation <= table_read_data[3:1];
            // Find the partitions whose stream of this slot the user carries
            // Bit 0 of a stream index is the partition's parity against the first stream, so one
            // flop holds it for all four partitions.
            user_first_odd <= table_read_data[4];
            for (int partition = 0; partition < 4; partition++) begin
              logic [3:0] stream;
              logic [3:0] index;
              stream = 4'(partition) + (slot ? 4'd4 : 4'd0);
              index = stream - {1'b0, table_read_data[6:4]};
              user_covers[partition] <= (stream >= {1'b0, table_read_data[6:4]}) && (index <= {1'b0, table_read_data[9:7]});
              user_index[partition] <= index[2:1];
            end
            entry_words <= stream_words_table(entry_ru, table_read_data[3:1]);
            state <= ENTRY;
          end
        end

        ENTRY: begin
          if (send) begin
            gathered <= 1'b0;
            gather_active <= 4'd0;
          end else if (!(gathered && entry_start)) begin
            // Record the user of every partition whose stream it carries
            gathered <= 1'b1;
            if (!gathered) begin
              gather_ru <= entry_ru;
              gather_tone_base <= entry_tone_base;
            end
            for (int partition = 0; partition < 4; partition++) begin
              if (user_covers[partition]) begin
                gather_active[partition] <= 1'b1;
                gather_coding[partition] <= user_coding;
                gather_modulation[partition] <= user_modulation;
                gather_iss[partition] <= {user_index[partition], user_first_odd ^ 1'(partition % 2)};
                gather_offset[partition] <= word_pointer[partition];
                {pointer_carry[partition], word_pointer[partition][4:0]} <= {1'b0, word_pointer[partition][4:0]} +
                                                                            {1'b0, entry_words[4:0]};
                pointer_pending[partition] <= 1'b1;
              end
            end
            entry_number <= entry_number + 9'd1;
            entries_to_go <= entries_to_go - 9'd1;
            entry_final <= (entries_to_go == 9'd2);
            state <= entry_final ? LAST : RU_ASK;
          end
        end

        LAST: begin
          if (send) begin
            gathered <= 1'b0;
            gather_active <= 4'd0;
            if (radio == 2'd0 && !slot) begin
              slot <= 1'b1;
              state <= PASS;
            end else begin
              radio_busy[radio] <= 1'b0;
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign pop = (state == IDLE) && head_valid;

  // Tell the symbol queue that the scheduler will be idle in the next cycle
  // The queue then knows a cycle ahead which buffer a pop may start to read.
  assign idle_next = ((state == IDLE) && !head_valid) ||
                     ((state == PASS) && pass_empty && !(radio == 2'd0 && !slot)) ||
                     ((state == LAST) && send && !(radio == 2'd0 && !slot));
  assign pop_empty = (radio_entries[head_radio] == 9'd0);
  assign pass_push = (state == PASS) && !pass_empty && !pass_full;
  assign pass_radio = radio;
  assign pass_slot = slot;

  assign table_request = (state == RU_ASK) || (state == USER_ASK);
  assign table_select = (state == USER_ASK) ? 2'd3 : radio;
  assign table_index = (state == USER_ASK) ? {2'd0, entry_user} : entry_number[7:0];

  // Send one descriptor per partition for each RU
  // The fields that are equal for every partition come from one register each.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 4'd0;
      job_active <= 4'd0;
      job_coding <= 4'd0;
      job_modulation <= '0;
      job_iss <= '0;
      job_offset <= '0;
      common_last <= 1'b0;
      common_buffer <= 1'b0;
      common_ru <= 3'd0;
      common_tone_base <= 12'd0;
    end else begin
      job_valid <= job_valid & ~job_ready;
      if (send) begin
        job_valid <= 4'hF;
        job_active <= gather_active;
        job_coding <= gather_coding & gather_active;
        common_last <= send_last;
        common_buffer <= buffer;
        common_ru <= gather_ru;
        common_tone_base <= gather_tone_base;
        for (int partition = 0; partition < 4; partition++) begin
          job_modulation[partition] <= gather_active[partition] ? gather_modulation[partition] : 3'd0;
          job_iss[partition] <= gather_active[partition] ? gather_iss[partition] : 3'd0;
          job_offset[partition] <= gather_active[partition] ? gather_offset[partition] : 10'd0;
        end
      end
    end
  end

  assign job_last = {4{common_last}};
  assign job_buffer = {4{common_buffer}};
  assign job_ru = {4{common_ru}};
  assign job_tone_base = {4{common_tone_base}};

endmodule

// Core registers and crossing responder

module register_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fabric_in_reset,

  input  logic             request,
  input  logic [10:0]      request_address,
  input  logic [31:0]      request_data,
  input  logic             request_write,
  output logic             acknowledge,
  output logic [31:0]      response_data,
  output logic             response_error,

  output logic             table_request,
  output logic [1:0]       table_select,
  output logic [7:0]       table_index,
  output logic             table_write,
  output logic [31:0]      table_write_data,
  input  logic             table_grant,
  input  logic             table_read_valid,
  input  logic [31:0]      table_read_data,

  input  logic [2:0]       radio_busy,
  input  logic             length_error,
  input  logic             dropped_symbol,
  input  logic             overrun,
  input  logic [3:0]       partition_idle,
  output logic [2:0]       radio_enable,
  output logic [2:0][8:0]  radio_entries,
  output logic [15:0]      overrun_limit,
  output logic             core_irq
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CHECK,
    EXECUTE,
    TABLE_ACCESS,
    TABLE_WAIT,
    RESPOND,
    HOLD
  } state_t;

  // Register words answered here
  // ID never reaches the core, because the slave answers it on the fabric side.
  localparam int READ_WORDS = 14;
  localparam int READ_WORD [READ_WORDS] = '{1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 13, 14, 7, 16};

  state_t state;
  logic request_c;
  logic abandoned;
  logic [2:0] running;
  logic partitions_busy;
  logic irq_status;
  logic irq_enable;
  logic overrun_status;
  logic overrun_enable;
  logic [15:0] length_errors;
  logic [15:0] dropped_symbols;
  logic        length_low_full;
  logic        dropped_low_full;
  logic [15:0] overruns;
  logic        overruns_low_full;
  logic [2:0][5:0] range_base;
  logic [2:0][5:0] range_limit;
  logic [31:0] read_value;
  logic [31:0] word_value [READ_WORDS];
  logic refusal;
  logic refused;
  logic table_access;
  logic write_control;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_clear_length;
  logic write_clear_dropped;
  logic write_clear_overruns;
  logic write_limit;
  logic [2:0] write_range;
  logic [2:0] write_entries;
  logic is_table;
  logic [1:0] owner;
  logic owned;
  logic [1:0] owner_held;
  logic owned_held;
  logic [READ_WORDS-1:0] read_select;
  logic [10:0] word;
  logic clear_length_errors;
  logic clear_dropped_symbols;
  logic clear_overruns;

  // Synchronize the request
  sync_bit u_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_c)
  );

  // Register the running flags
  // A radio starts to run only through a CONTROL write, an access earlier, so the flop's lag
  // can only delay the moment that STATUS falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 3'd0;
      partitions_busy <= 1'b0;
    end else begin
      running <= radio_enable | radio_busy;
      partitions_busy <= ~&partition_idle;
    end
  end

  assign word = request_address;
  assign is_table = (word >= 11'h100);

  // Find the owner of a user entry
  always_comb begin
    owner = 2'd0;
    owned = 1'b0;
    for (int radio = 2; radio >= 0; radio--) begin
      if (word[5:0] >= range_base[radio] && word[5:0] <= range_limit[radio]) begin
        owner = 2'(radio);
        owned = 1'b1;
      end
    end
  end

  // Decide whether a write is refused
  always_comb begin
    refusal = 1'b0;
    if (request_write) begin
      if (word >= 11'h008 && word <= 11'h00A) begin
        refusal = |running;
      end else if (word >= 11'h00C && word <= 11'h00E) begin
        refusal = running[word[1:0]];
      end else if (word >= 11'h100 && word <= 11'h3FF) begin
        refusal = running[word[9:8] - 2'd1];
      end else if (word >= 11'h400) begin
        refusal = owned_held & running[owner_held];
      end
    end
  end

  // Read the register words
  // The address is decoded into one-hot selects a cycle ahead, so the read is an AND-OR of
  // register values.
  always_comb begin
    word_value[0] = {29'd0, radio_enable};
    word_value[1] = {28'd0, partitions_busy, running};
    word_value[2] = {30'd0, overrun_status, irq_status};
    word_value[3] = {30'd0, overrun_enable, irq_enable};
    word_value[4] = {16'd0, length_errors};
    word_value[5] = {16'd0, dropped_symbols};
    for (int radio = 0; radio < 3; radio++) begin
      word_value[6 + radio] = {18'd0, range_limit[radio], 2'd0, range_base[radio]};
      word_value[9 + radio] = {23'd0, radio_entries[radio]};
    end
    word_value[12] = {16'd0, overruns};
    word_value[13] = {16'd0, overrun_limit};
  end

  always_comb begin
    read_value = 32'd0;
    for (int position = 0; position < READ_WORDS; position++) begin
      if (read_select[position]) begin
        read_value = read_value | word_value[position];
      end
    end
  end

  // Run the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
      refused <= 1'b0;
      owner_held <= 2'd0;
      owned_held <= 1'b0;
      read_select <= '0;
      table_access <= 1'b0;
      write_control <= 1'b0;
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
      write_clear_length <= 1'b0;
      write_clear_dropped <= 1'b0;
      write_clear_overruns <= 1'b0;
      write_limit <= 1'b0;
      write_range <= 3'd0;
      write_entries <= 3'd0;
    end else begin
      if (fabric_in_reset && state != IDLE) begin
        abandoned <= 1'b1;
      end

      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (request_c && !acknowledge && !fabric_in_reset) begin
            state <= DECODE;
          end
        end

        // Find the owner of a user entry, then decode the access, each a cycle ahead of it
        DECODE: begin
          owner_held <= owner;
          owned_held <= owned;
          for (int position = 0; position < READ_WORDS; position++) begin
            read_select[position] <= (word == 11'(READ_WORD[position]));
          end
          state <= CHECK;
        end

        CHECK: begin
          logic write_allowed;
          write_allowed = request_write && !refusal;
          refused <= refusal;
          table_access <= is_table && !refusal;
          write_control <= write_allowed && (word == 11'h001);
          write_irq_status <= write_allowed && (word == 11'h003);
          write_irq_enable <= write_allowed && (word == 11'h004);
          write_clear_length <= write_allowed && (word == 11'h005);
          write_clear_dropped <= write_allowed && (word == 11'h006);
          write_clear_overruns <= write_allowed && (word == 11'h007);
          write_limit <= write_allowed && (word == 11'h010);
          for (int radio = 0; radio < 3; radio++) begin
            write_range[radio] <= write_allowed && (word == 11'h008 + 11'(radio));
            write_entries[radio] <= write_allowed && (word == 11'h00C + 11'(radio));
          end
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (table_access) begin
            state <= TABLE_ACCESS;
          end else begin
            state <= RESPOND;
          end
        end

        TABLE_ACCESS: begin
          if (table_grant) begin
            state <= request_write ? RESPOND : TABLE_WAIT;
          end
        end

        TABLE_WAIT: begin
          if (table_read_valid) begin
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (abandoned || fabric_in_reset) begin
            state <= IDLE;
          end else begin
            acknowledge <= 1'b1;
            state <= HOLD;
          end
        end

        HOLD: begin
          if (!request_c || fabric_in_reset) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Load the response bundle
  // The bundle has no reset and loads only while the acknowledge is low, from the register
  // value or from the table read.
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      response_data <= read_value;
      response_error <= refused;
    end
    if (state == TABLE_WAIT && table_read_valid) begin
      response_data <= (word >= 11'h400) ? {4'd0, table_read_data[27:0]} : table_read_data;
    end
  end

  // Drive the table port
  assign table_request = (state == TABLE_ACCESS);
  assign table_write = request_write;
  assign table_write_data = request_data;

  always_comb begin
    if (word >= 11'h400) begin
      table_select = 2'd3;
      table_index = {2'd0, word[5:0]};
    end else begin
      table_select = word[9:8] - 2'd1;
      table_index = word[7:0];
    end
  end

  // Update the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      radio_enable <= 3'd0;
      irq_status <= 1'b0;
      irq_enable <= 1'b0;
      overrun_status <= 1'b0;
      overrun_enable <= 1'b0;
      length_errors <= 16'd0;
      dropped_symbols <= 16'd0;
      overruns <= 16'd0;
      length_low_full <= 1'b0;
      dropped_low_full <= 1'b0;
      overruns_low_full <= 1'b0;
      overrun_limit <= 16'd13600;
      range_base <= '0;
      range_limit <= '0;
      radio_entries <= '0;
      core_irq <= 1'b0;
      clear_length_errors <= 1'b0;
      clear_dropped_symbols <= 1'b0;
      clear_overruns <= 1'b0;
    end else begin
      // Count saturating, and clear one cycle after the write
      // Each count steps in two bytes, and the upper byte follows a flag that tells that the
      // lower byte is all ones, so no carry runs through sixteen bits.
      clear_length_errors <= 1'b0;
      clear_dropped_symbols <= 1'b0;
      clear_overruns <= 1'b0;
      if (clear_length_errors) begin
        length_errors <= 16'd0;
        length_low_full <= 1'b0;
      end else if (length_error && !(length_low_full && length_errors[15:8] == 8'hFF)) begin
        length_errors[7:0] <= length_errors[7:0] + 8'd1;
        length_low_full <= (length_errors[7:0] == 8'hFE);
        if (length_low_full) begin
          length_errors[15:8] <= length_errors[15:8] + 8'd1;
        end
      end
      if (clear_dropped_symbols) begin
        dropped_symbols <= 16'd0;
        dropped_low_full <= 1'b0;
      end else if (dropped_symbol && !(dropped_low_full && dropped_symbols[15:8] == 8'hFF)) begin
        dropped_symbols[7:0] <= dropped_symbols[7:0] + 8'd1;
        dropped_low_full <= (dropped_symbols[7:0] == 8'hFE);
        if (dropped_low_full) begin
          dropped_symbols[15:8] <= dropped_symbols[15:8] + 8'd1;
        end
      end
      if (clear_overruns) begin
        overruns <= 16'd0;
        overruns_low_full <= 1'b0;
      end else if (overrun && !(overruns_low_full && overruns[15:8] == 8'hFF)) begin
        overruns[7:0] <= overruns[7:0] + 8'd1;
        overruns_low_full <= (overruns[7:0] == 8'hFE);
        if (overruns_low_full) begin
          overruns[15:8] <= overruns[15:8] + 8'd1;
        end
      end

      if (state == EXECUTE) begin
        if (write_control) begin
          radio_enable <= request_data[2:0];
        end
        if (write_irq_status) begin
          irq_status <= irq_status & ~request_data[0];
          overrun_status <= overrun_status & ~request_data[1];
        end
        if (write_irq_enable) begin
          irq_enable <= request_data[0];
          overrun_enable <= request_data[1];
        end
        if (write_limit) begin
          overrun_limit <= request_data[15:0];
        end
        clear_length_errors <= write_clear_length;
        clear_dropped_symbols <= write_clear_dropped;
        clear_overruns <= write_clear_overruns;
        for (int radio = 0; radio < 3; radio++) begin
          if (write_range[radio]) begin
            range_base[radio] <= request_data[5:0];
            range_limit[radio] <= request_data[13:8];
          end
          if (write_entries[radio]) begin
            radio_entries[radio] <= request_data[8] ? 9'd256 : request_data[8:0];
          end
        end
      end

      // Let a new event win over a clearing write
      if (length_error) begin
        irq_status <= 1'b1;
      end
      if (overrun) begin
        overrun_status <= 1'b1;
      end

      core_irq <= (irq_status & irq_enable) | (overrun_status & overrun_enable);
    end
  end

endmodule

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
  output logic [2:0]       radio_enable,
  output logic [2:0][8:0]  radio_entries,
  output logic             core_irq
);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    TABLE_ACCESS,
    TABLE_WAIT,
    RESPOND,
    HOLD
  } state_t;

  state_t state;
  logic request_c;
  logic abandoned;
  logic [2:0] running;
  logic irq_status;
  logic irq_enable;
  logic [15:0] length_errors;
  logic [15:0] dropped_symbols;
  logic [2:0][5:0] range_base;
  logic [2:0][5:0] range_limit;
  logic [31:0] read_value;
  logic refused;
  logic is_table;
  logic [1:0] owner;
  logic owned;
  logic [10:0] word;
  logic clear_length_errors;
  logic clear_dropped_symbols;

  // Synchronize the request
  sync_bit u_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_c)
  );

  assign running = radio_enable | radio_busy;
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
    refused = 1'b0;
    if (request_write) begin
      if (word >= 11'h008 && word <= 11'h00A) begin
        refused = |running;
      end else if (word >= 11'h00C && word <= 11'h00E) begin
        refused = running[word[1:0]];
      end else if (word >= 11'h100 && word <= 11'h3FF) begin
        refused = running[word[9:8] - 2'd1];
      end else if (word >= 11'h400) begin
        refused = owned & running[owner];
      end
    end
  end

  // Read the register words
  always_comb begin
    read_value = 32'd0;
    case (word)
      11'h000: read_value = 32'h544D_0100;
      11'h001: read_value = {29'd0, radio_enable};
      11'h002: read_value = {29'd0, running};
      11'h003: read_value = {31'd0, irq_status};
      11'h004: read_value = {31'd0, irq_enable};
      11'h005: read_value = {16'd0, length_errors};
      11'h006: read_value = {16'd0, dropped_symbols};
      11'h008: read_value = {18'd0, range_limit[0], 2'd0, range_base[0]};
      11'h009: read_value = {18'd0, range_limit[1], 2'd0, range_base[1]};
      11'h00A: read_value = {18'd0, range_limit[2], 2'd0, range_base[2]};
      11'h00C: read_value = {23'd0, radio_entries[0]};
      11'h00D: read_value = {23'd0, radio_entries[1]};
      11'h00E: read_value = {23'd0, radio_entries[2]};
      default: read_value = 32'd0;
    endcase
  end

  // Run the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      if (fabric_in_reset && state != IDLE) begin
        abandoned <= 1'b1;
      end

      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (request_c && !acknowledge && !fabric_in_reset) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (is_table && !refused) begin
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
      length_errors <= 16'd0;
      dropped_symbols <= 16'd0;
      range_base <= '0;
      range_limit <= '0;
      radio_entries <= '0;
      core_irq <= 1'b0;
      clear_length_errors <= 1'b0;
      clear_dropped_symbols <= 1'b0;
    end else begin
      // Count saturating, and clear one cycle after the write
      clear_length_errors <= 1'b0;
      clear_dropped_symbols <= 1'b0;
      if (clear_length_errors) begin
        length_errors <= 16'd0;
      end else if (length_error && length_errors != 16'hFFFF) begin
        length_errors <= length_errors + 16'd1;
      end
      if (clear_dropped_symbols) begin
        dropped_symbols <= 16'd0;
      end else if (dropped_symbol && dropped_symbols != 16'hFFFF) begin
        dropped_symbols <= dropped_symbols + 16'd1;
      end

      if (state == EXECUTE && request_write && !refused) begin
        case (word)
          11'h001: radio_enable <= request_data[2:0];
          11'h003: irq_status <= irq_status & ~request_data[0];
          11'h004: irq_enable <= request_data[0];
          11'h005: clear_length_errors <= 1'b1;
          11'h006: clear_dropped_symbols <= 1'b1;
          11'h008, 11'h009, 11'h00A: begin
            range_base[word[1:0]] <= request_data[5:0];
            range_limit[word[1:0]] <= request_data[13:8];
          end
          11'h00C, 11'h00D, 11'h00E: begin
            radio_entries[word[1:0]] <= request_data[8] ? 9'd256 : request_data[8:0];
          end
          default: begin
          end
        endcase
      end

      // Let a new length error win over a clearing write
      if (length_error) begin
        irq_status <= 1'b1;
      end

      core_irq <= irq_status & irq_enable;
    end
  end

endmodule

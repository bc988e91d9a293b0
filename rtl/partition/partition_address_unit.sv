// Partition address unit

module partition_address_unit (
  input  logic        clk,
  input  logic        reset,

  input  logic        issue,
  input  logic        step_group,
  input  logic        step_group_last,
  input  logic        step_active,
  input  logic        step_bcc,
  input  logic        step_lane1_valid,
  input  logic        step_point_last,
  input  logic        step_release,
  input  logic        step_buffer,
  input  logic [2:0]  step_modulation,
  input  logic [2:0]  step_half,
  input  logic [11:0] step_tone,
  input  logic [4:0]  step_tone_inner,
  input  logic [15:0] step_address,
  input  logic [5:0]  step_lane_offset,
  input  logic [4:0]  step_chunk_offset,
  input  logic [9:0]  step_offset,
  input  logic [1:0]  step_columns_code,
  input  logic [4:0]  step_column0,
  input  logic [4:0]  step_column1,
  input  logic [1:0]  step_column0_mod,
  input  logic [1:0]  step_column1_mod,
  input  logic [10:0] step_row_part,

  output logic        window_valid,
  output logic        window_group,
  output logic        window_group_last,
  output logic        window_bcc,
  output logic [1:0]  window_lane_valid,
  output logic        window_point_last,
  output logic        window_release,
  output logic        window_buffer,
  output logic [2:0]  window_modulation,
  output logic [2:0]  window_half,
  output logic [23:0] window_tone,
  output logic [9:0]  window_word,
  output logic [3:0]  window_banks,
  output logic [7:0]  window_ldpc_byte,
  output logic [5:0]  window_lane_offset,
  output logic [4:0]  window_chunk_offset,
  output logic [63:0] window_bcc_bytes
);

  // Find the interleaver row offset of one BCC bit
  // Bit i of a tone sits in row s*floor(i/s) + ((i mod s) + column) mod s of its column.
  function automatic logic [2:0] row_offset(input logic [2:0] bit_index, input logic [2:0] half,
                                            input logic [1:0] column_mod);
    logic [2:0] quotient_part;
    logic [1:0] remainder;
    logic [2:0] rotated;
    case (half)
      3'd2: begin
        quotient_part = {bit_index[2:1], 1'b0};
        remainder = {1'b0, bit_index[0]};
      end
      3'd3: begin
        quotient_part = (bit_index >= 3'd6) ? 3'd6 : (bit_index >= 3'd3) ? 3'd3 : 3'd0;
        remainder = 2'(bit_index - quotient_part);
      end
      3'd4: begin
        quotient_part = {bit_index[2], 2'b00};
        remainder = bit_index[1:0];
      end
      default: begin
        quotient_part = bit_index;
        remainder = 2'd0;
      end
    endcase
    rotated = {1'b0, remainder} + {1'b0, column_mod};
    case (half)
      3'd2: rotated = {2'b00, rotated[0]};
      3'd3: rotated = (rotated >= 3'd3) ? rotated - 3'd3 : rotated;
      3'd4: rotated = {1'b0, rotated[1:0]};
      default: rotated = 3'd0;
    endcase
    return quotient_part + rotated;
  endfunction

  // Multiply a row offset by the column count
  function automatic logic [7:0] column_product(input logic [2:0] value, input logic [1:0] code);
    case ({code, value})
      5'b00_000: return 8'd0;
      5'b00_001: return 8'd8;
      5'b00_010: return 8'd16;
      5'b00_011: return 8'd24;
      5'b00_100: return 8'd32;
      5'b00_101: return 8'd40;
      5'b00_110: return 8'd48;
      5'b00_111: return 8'd56;
      5'b01_000: return 8'd0;
      5'b01_001: return 8'd16;
      5'b01_010: return 8'd32;
      5'b01_011: return 8'd48;
      5'b01_100: return 8'd64;
      5'b01_101: return 8'd80;
      5'b01_110: return 8'd96;
      5'b01_111: return 8'd112;
      5'b10_000: return 8'd0;
      5'b10_001: return 8'd17;
      5'b10_010: return 8'd34;
      5'b10_011: return 8'd51;
      5'b10_100: return 8'd68;
      5'b10_101: return 8'd85;
      5'b10_110: return 8'd102;
      5'b10_111: return 8'd119;
      5'b11_000: return 8'd0;
      5'b11_001: return 8'd26;
      5'b11_010: return 8'd52;
      5'b11_011: return 8'd78;
      5'b11_100: return 8'd104;
      5'b11_101: return 8'd130;
      5'b11_110: return 8'd156;
      5'b11_111: return 8'd182;
      default: return 8'd0;
    endcase
  endfunction

  // Find the BCC row offsets and column bases
  logic [4:0]  column [2];
  logic [1:0]  column_mod [2];
  logic [2:0]  unit_row [2][4];
  logic [2:0]  lane_min_row [2];

  assign column[0] = step_column0;
  assign column[1] = step_column1;
  assign column_mod[0] = step_column0_mod;
  assign column_mod[1] = step_column1_mod;

  // Find the lowest row offset of the group
  // The first group always holds row offset 0. The second holds 4 and 5 (s = 4) or two of 3, 4 and 5
  // (s = 3), and 3 is missing only where the column is a multiple of 3.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int unit = 0; unit < 4; unit++) begin
        unit_row[lane][unit] = row_offset({step_group, 2'(unit)}, step_half, column_mod[lane]);
      end
      if (!step_group) begin
        lane_min_row[lane] = 3'd0;
      end else if (step_half == 3'd3 && column_mod[lane] != 2'd0) begin
        lane_min_row[lane] = 3'd3;
      end else begin
        lane_min_row[lane] = 3'd4;
      end
    end
  end

  logic        address_valid;
  logic        address_group;
  logic        address_group_last;
  logic        address_bcc;
  logic [1:0]  address_lane_valid;
  logic        address_point_last;
  logic        address_release;
  logic        address_buffer;
  logic [2:0]  address_modulation;
  logic [2:0]  address_half;
  logic [23:0] address_tone;
  logic [15:0] address_ldpc;
  logic [5:0]  address_lane_offset;
  logic [4:0]  address_chunk_offset;
  logic [15:0] address_base [2];
  logic [7:0]  address_product [2][4];
  logic [7:0]  address_min_product [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      address_group <= step_group;
      address_group_last <= step_group_last;
      address_bcc <= step_bcc;
      address_lane_valid <= {step_lane1_valid, step_active};
      address_point_last <= step_point_last;
      address_release <= step_release;
      address_buffer <= step_buffer;
      address_modulation <= step_modulation;
      address_half <= step_half;
      address_tone <= {step_tone + {7'd0, step_tone_inner}, step_tone};
      address_ldpc <= step_address;
      address_lane_offset <= step_lane_offset;
      address_chunk_offset <= step_chunk_offset;
      for (int lane = 0; lane < 2; lane++) begin
        address_base[lane] <= {step_offset, 1'b0, column[lane]} + {5'd0, step_row_part};
        address_min_product[lane] <= column_product(lane_min_row[lane], step_columns_code);
        for (int unit = 0; unit < 4; unit++) begin
          address_product[lane][unit] <= column_product(unit_row[lane][unit], step_columns_code);
        end
      end
    end
  end

  // Add the bit addresses and place the window
  logic [15:0] bcc_address [2][4];
  logic [15:0] lane_min [2];
  logic [9:0]  window_first;
  logic [3:0]  banks_used;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_min[lane] = address_base[lane] + {8'd0, address_min_product[lane]};
      for (int unit = 0; unit < 4; unit++) begin
        bcc_address[lane][unit] = address_base[lane] + {8'd0, address_product[lane][unit]};
      end
    end
    if (!address_bcc) begin
      window_first = address_ldpc[15:6];
    end else if (address_lane_valid[1] && lane_min[1][15:6] < lane_min[0][15:6]) begin
      window_first = lane_min[1][15:6];
    end else begin
      window_first = lane_min[0][15:6];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      window_group <= address_group;
      window_group_last <= address_group_last;
      window_bcc <= address_bcc;
      window_lane_valid <= address_lane_valid;
      window_point_last <= address_point_last;
      window_release <= address_release;
      window_buffer <= address_buffer;
      window_modulation <= address_modulation;
      window_half <= address_half;
      window_tone <= address_tone;
      window_word <= window_first;
      window_banks <= banks_used;
      window_ldpc_byte <= address_ldpc[7:0];
      window_lane_offset <= address_lane_offset;
      window_chunk_offset <= address_chunk_offset;
      for (int lane = 0; lane < 2; lane++) begin
        for (int unit = 0; unit < 4; unit++) begin
          window_bcc_bytes[32*lane+8*unit +: 8] <= bcc_address[lane][unit][7:0];
        end
      end
    end
  end

  // Check that every wanted BCC bit lies in the window
  logic [3:0] address_bits;
  logic       window_fits;

  assign address_bits = (address_half == 3'd1 && address_modulation == 3'd0) ? 4'd1 : {address_half, 1'b0};

  // Find the banks whose words the step uses
  // An LDPC bit lies at most 63 + 11 + 31 + 63 = 168 bits past the window's first bit, from the word offset, the
  // lane's bits, the chunk offset and lane 1's offset, so an LDPC step never needs the window's fourth word and
  // needs its third only past bit 127. Every word up to the last bit holds a used bit, because no gap between
  // used bits reaches 64. A BCC step can use all four words.
  logic [7:0] ldpc_last;
  logic [3:0] offset_used;

  always_comb begin
    ldpc_last = {2'd0, address_ldpc[5:0]} + {4'd0, address_bits} - 8'd1;
    if (address_bits > {1'b0, address_half}) begin
      ldpc_last = ldpc_last + {3'd0, address_chunk_offset};
    end
    if (address_lane_valid[1]) begin
      ldpc_last = ldpc_last + {2'd0, address_lane_offset};
    end
    for (int offset = 0; offset < 4; offset++) begin
      offset_used[offset] = address_bcc || (2'(offset) <= ldpc_last[7:6]);
    end
    for (int bank = 0; bank < 4; bank++) begin
      banks_used[bank] = offset_used[2'(bank) - address_ldpc[7:6]];
    end
  end

  always_comb begin
    window_fits = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      for (int unit = 0; unit < 4; unit++) begin
        window_fits &= !(address_lane_valid[lane] && {1'b0, address_group, 2'(unit)} < address_bits &&
                         (bcc_address[lane][unit] - {window_first, 6'd0}) >= 16'd256);
      end
    end
  end

  // Arm the check at the first reset, because the pipeline holds its random start state until then
  logic fit_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      fit_armed <= 1'b1;
    end
  end

  window_fit_check: assert property (@(posedge clk) disable iff (reset || !fit_armed)
    address_valid & address_bcc |-> window_fits);

endmodule

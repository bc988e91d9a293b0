// Partition QAM mapper

module partition_qam_mapper (
  input  logic        clk,
  input  logic        reset,

  input  logic        tone_valid,
  input  logic [1:0]  tone_lane_valid,
  input  logic        tone_point_last,
  input  logic [2:0]  tone_modulation,
  input  logic [23:0] tone_index,
  input  logic [23:0] tone_bits,

  output logic        entry_valid,
  output logic [1:0]  entry_lane_valid,
  output logic [23:0] entry_i,
  output logic [23:0] entry_q,
  output logic [23:0] entry_tone,
  output logic        entry_last
);

  // Turn the Gray bits of one axis into a level index
  // With b0 as sign, bit k of the index is the inverted parity of b1..bk for either sign.
  function automatic logic [4:0] level_index(input logic [5:0] axis, input logic [2:0] width);
    logic [4:0] index;
    logic       parity;
    index = 5'd0;
    parity = 1'b0;
    for (int k = 1; k < 6; k++) begin
      parity = parity ^ axis[5-k];
      if (k < int'(width)) begin
        index = {index[3:0], !parity};
      end
    end
    return index;
  endfunction

  // Look up the scaled level magnitude
  function automatic logic [10:0] magnitude(input int modulation, input logic [4:0] index);
    case (modulation)
      1: return 11'd724;
      2: begin
        case (index[0])
          1'd0: return 11'd324;
          default: return 11'd971;
        endcase
      end
      3: begin
        case (index[1:0])
          2'd0: return 11'd158;
          2'd1: return 11'd474;
          2'd2: return 11'd790;
          default: return 11'd1106;
        endcase
      end
      4: begin
        case (index[2:0])
          3'd0: return 11'd79;
          3'd1: return 11'd236;
          3'd2: return 11'd393;
          3'd3: return 11'd550;
          3'd4: return 11'd707;
          3'd5: return 11'd864;
          3'd6: return 11'd1021;
          default: return 11'd1178;
        endcase
      end
      5: begin
        case (index[3:0])
          4'd0: return 11'd39;
          4'd1: return 11'd118;
          4'd2: return 11'd196;
          4'd3: return 11'd274;
          4'd4: return 11'd353;
          4'd5: return 11'd431;
          4'd6: return 11'd510;
          4'd7: return 11'd588;
          4'd8: return 11'd667;
          4'd9: return 11'd745;
          4'd10: return 11'd823;
          4'd11: return 11'd902;
          4'd12: return 11'd980;
          4'd13: return 11'd1059;
          4'd14: return 11'd1137;
          default: return 11'd1216;
        endcase
      end
      default: begin
        case (index)
          5'd0: return 11'd20;
          5'd1: return 11'd59;
          5'd2: return 11'd98;
          5'd3: return 11'd137;
          5'd4: return 11'd176;
          5'd5: return 11'd216;
          5'd6: return 11'd255;
          5'd7: return 11'd294;
          5'd8: return 11'd333;
          5'd9: return 11'd372;
          5'd10: return 11'd412;
          5'd11: return 11'd451;
          5'd12: return 11'd490;
          5'd13: return 11'd529;
          5'd14: return 11'd568;
          5'd15: return 11'd608;
          5'd16: return 11'd647;
          5'd17: return 11'd686;
          5'd18: return 11'd725;
          5'd19: return 11'd764;
          5'd20: return 11'd804;
          5'd21: return 11'd843;
          5'd22: return 11'd882;
          5'd23: return 11'd921;
          5'd24: return 11'd960;
          5'd25: return 11'd1000;
          5'd26: return 11'd1039;
          5'd27: return 11'd1078;
          5'd28: return 11'd1117;
          5'd29: return 11'd1156;
          5'd30: return 11'd1195;
          default: return 11'd1235;
        endcase
      end
    endcase
  endfunction

  // Split the axes and find the level indices
  // Every modulation gets its own fixed bit positions, and the decoded modulation picks one.
  logic [6:0] modulation_select;
  logic [1:0] sign_i;
  logic [1:0] sign_q;
  logic [4:0] index_i [2];
  logic [4:0] index_q [2];
  logic [5:0] axis_i;
  logic [5:0] axis_q;

  always_comb begin
    for (int code = 0; code < 7; code++) begin
      modulation_select[code] = (tone_modulation == 3'(code));
    end
    for (int lane = 0; lane < 2; lane++) begin
      sign_i[lane] = tone_bits[12*lane];
      sign_q[lane] = 1'b0;
      index_i[lane] = 5'd0;
      index_q[lane] = 5'd0;
      for (int width = 1; width < 7; width++) begin
        axis_i = 6'd0;
        axis_q = 6'd0;
        for (int k = 0; k < width; k++) begin
          axis_i[5-k] = tone_bits[12*lane+k];
          axis_q[5-k] = tone_bits[12*lane+width+k];
        end
        if (modulation_select[width]) begin
          sign_q[lane] = axis_q[5];
          index_i[lane] = level_index(axis_i, 3'(width));
          index_q[lane] = level_index(axis_q, 3'(width));
        end
      end
    end
  end

  logic        level_valid;
  logic [1:0]  level_lane_valid;
  logic        level_last;
  logic [6:0]  level_select;
  logic [23:0] level_tone;
  logic [1:0]  level_sign_i;
  logic [1:0]  level_sign_q;
  logic [4:0]  level_index_i [2];
  logic [4:0]  level_index_q [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= tone_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tone_valid) begin
      level_lane_valid <= tone_lane_valid;
      level_last <= tone_point_last;
      level_select <= modulation_select;
      level_tone <= tone_index;
      for (int lane = 0; lane < 2; lane++) begin
        level_sign_i[lane] <= sign_i[lane];
        level_sign_q[lane] <= sign_q[lane];
        level_index_i[lane] <= index_i[lane];
        level_index_q[lane] <= index_q[lane];
      end
    end
  end

  // Look up the magnitudes
  logic        scale_valid;
  logic [1:0]  scale_lane_valid;
  logic        scale_last;
  logic        scale_bpsk;
  logic [23:0] scale_tone;
  logic [1:0]  scale_sign_i;
  logic [1:0]  scale_sign_q;
  logic [10:0] scale_magnitude_i [2];
  logic [10:0] scale_magnitude_q [2];

  logic [10:0] magnitude_i [2];
  logic [10:0] magnitude_q [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      magnitude_i[lane] = 11'd0;
      magnitude_q[lane] = 11'd0;
      for (int code = 1; code < 7; code++) begin
        if (level_select[code]) begin
          magnitude_i[lane] = magnitude_i[lane] | magnitude(code, level_index_i[lane]);
          magnitude_q[lane] = magnitude_q[lane] | magnitude(code, level_index_q[lane]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= level_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (level_valid) begin
      scale_lane_valid <= level_lane_valid;
      scale_last <= level_last;
      scale_bpsk <= level_select[0];
      scale_sign_i <= level_sign_i;
      scale_sign_q <= level_sign_q;
      for (int lane = 0; lane < 2; lane++) begin
        scale_tone[12*lane +: 12] <= level_lane_valid[lane] ? level_tone[12*lane +: 12] : 12'd0;
        scale_magnitude_i[lane] <= magnitude_i[lane];
        scale_magnitude_q[lane] <= magnitude_q[lane];
      end
    end
  end

  // Apply the signs
  logic [11:0] value_i [2];
  logic [11:0] value_q [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (scale_bpsk) begin
        value_i[lane] = scale_sign_i[lane] ? 12'd1024 : -12'd1024;
        value_q[lane] = 12'd0;
      end else begin
        value_i[lane] = scale_sign_i[lane] ? {1'b0, scale_magnitude_i[lane]} : -{1'b0, scale_magnitude_i[lane]};
        value_q[lane] = scale_sign_q[lane] ? {1'b0, scale_magnitude_q[lane]} : -{1'b0, scale_magnitude_q[lane]};
      end
      if (!scale_lane_valid[lane]) begin
        value_i[lane] = 12'd0;
        value_q[lane] = 12'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      entry_lane_valid <= scale_lane_valid;
      entry_last <= scale_last;
      entry_tone <= scale_tone;
      for (int lane = 0; lane < 2; lane++) begin
        entry_i[12*lane +: 12] <= value_i[lane];
        entry_q[12*lane +: 12] <= value_q[lane];
      end
    end
  end

endmodule

// Partition gather

module partition_gather (
  input  logic         clk,
  input  logic         reset,

  input  logic [255:0] bank_data,
  input  logic         gather_valid,
  input  logic         gather_group,
  input  logic         gather_group_last,
  input  logic         gather_bcc,
  input  logic [1:0]   gather_lane_valid,
  input  logic         gather_point_last,
  input  logic [2:0]   gather_modulation,
  input  logic [23:0]  gather_tone,
  input  logic [191:0] gather_select,

  output logic         tone_valid,
  output logic [1:0]   tone_lane_valid,
  output logic         tone_point_last,
  output logic [2:0]   tone_modulation,
  output logic [23:0]  tone_index,
  output logic [23:0]  tone_bits
);

  // Pick one window bit per tree
  logic [23:0] picked;

  always_comb begin
    for (int tree = 0; tree < 24; tree++) begin
      picked[tree] = bank_data[gather_select[8*tree +: 8]];
    end
  end

  // Assemble the tone bits
  // BCC fills four bits of each lane per cycle, so only the current group's nibble is loaded.
  always_ff @(posedge clk) begin
    if (gather_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int group = 0; group < 3; group++) begin
          if (!gather_bcc || (group == int'(gather_group))) begin
            tone_bits[12*lane+4*group +: 4] <= picked[12*lane+4*group +: 4];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= gather_valid & gather_group_last;
    end
  end

  always_ff @(posedge clk) begin
    if (gather_valid & gather_group_last) begin
      tone_lane_valid <= gather_lane_valid;
      tone_point_last <= gather_point_last;
      tone_modulation <= gather_modulation;
      tone_index <= gather_tone;
    end
  end

endmodule

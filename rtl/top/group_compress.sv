// Group compaction network

module group_compress (
  input  logic [68:0]      data,
  input  logic [5:0][68:0] select,
  output logic [35:0]      packed_bits
);

  logic [6:0][68:0] level;

  // Move each kept bit down by one power of two per stage
  // The selects come from the entry's group size and stream count and serve every
  // stream, because each stream's data is first aligned to its own group.
  assign level[0] = data;

  for (genvar stage = 0; stage < 6; stage++) begin : g_stage
    for (genvar position = 0; position < 69; position++) begin : g_position
      if (position + (1 << stage) < 69) begin : g_move
        assign level[stage + 1][position] = select[stage][position] ? level[stage][position + (1 << stage)] : level[stage][position];
      end else begin : g_keep
        assign level[stage + 1][position] = level[stage][position];
      end
    end
  end

  assign packed_bits = level[6][35:0];

endmodule

// Partition gather selects

module partition_select (
  input  logic         clk,
  input  logic         reset,

  input  logic         window_valid,
  input  logic         window_group,
  input  logic         window_group_last,
  input  logic         window_bcc,
  input  logic [1:0]   window_lane_valid,
  input  logic         window_point_last,
  input  logic         window_release,
  input  logic         window_buffer,
  input  logic [2:0]   window_modulation,
  input  logic [2:0]   window_half,
  input  logic [23:0]  window_tone,
  input  logic [7:0]   window_ldpc_byte,
  input  logic [5:0]   window_lane_offset,
  input  logic [4:0]   window_chunk_offset,
  input  logic [63:0]  window_bcc_bytes,

  output logic [1:0]   status_released,

  output logic         gather_valid,
  output logic         gather_group,
  output logic         gather_group_last,
  output logic         gather_bcc,
  output logic [1:0]   gather_lane_valid,
  output logic         gather_point_last,
  output logic [2:0]   gather_modulation,
  output logic [23:0]  gather_tone,
  output logic [191:0] gather_select
);

  localparam int CONTEXT = 1 + 1 + 1 + 2 + 1 + 3 + 24;
  localparam int SELECT = 4 * 8 + 3 + 64;

  // Hold the step while the banks are read
  logic                bank_valid;
  logic                bank_release;
  logic                bank_buffer;
  logic [CONTEXT-1:0]  bank_context;
  logic [7:0]          bank_ldpc_byte;
  logic [5:0]          bank_lane_offset;
  logic [4:0]          bank_chunk_offset;
  logic [2:0]          bank_half;
  logic [63:0]         bank_bcc_bytes;
  logic                data_valid;
  logic [CONTEXT-1:0]  data_context;
  logic [SELECT-1:0]   data_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      bank_valid <= window_valid;
      data_valid <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      bank_release <= window_release;
      bank_buffer <= window_buffer;
      bank_context <= {window_group, window_group_last, window_bcc, window_lane_valid, window_point_last,
                       window_modulation, window_tone};
      bank_ldpc_byte <= window_ldpc_byte;
      bank_lane_offset <= window_lane_offset;
      bank_chunk_offset <= window_chunk_offset;
      bank_half <= window_half;
      bank_bcc_bytes <= window_bcc_bytes;
    end
  end

  // Add the lane and chunk offsets of the LDPC point
  // An LDPC bit i of lane l sits l*L*N + i bits after the point, plus (L-1)*s once it is past the
  // first chunk of s bits, because the segment parser interleaves the subblocks in chunks of s.
  logic [7:0] lane_start [2];
  logic [7:0] chunk_start [2];

  assign lane_start[0] = bank_ldpc_byte;
  assign lane_start[1] = bank_ldpc_byte + {2'd0, bank_lane_offset};
  assign chunk_start[0] = lane_start[0] + {3'd0, bank_chunk_offset};
  assign chunk_start[1] = lane_start[1] + {3'd0, bank_chunk_offset};

  always_ff @(posedge clk) begin
    if (bank_valid) begin
      data_context <= bank_context;
      data_select <= {lane_start[0], lane_start[1], chunk_start[0], chunk_start[1], bank_half, bank_bcc_bytes};
    end
  end

  // Pulse the release after the last read of the pass
  always_ff @(posedge clk) begin
    if (reset) begin
      status_released <= 2'b00;
    end else begin
      status_released[0] <= bank_valid & bank_release & !bank_buffer;
      status_released[1] <= bank_valid & bank_release & bank_buffer;
    end
  end

  // Compute the window bit of every tree
  logic [7:0]  data_lane_start [2];
  logic [7:0]  data_chunk_start [2];
  logic [2:0]  half;
  logic [63:0] bcc_bytes;
  logic        data_bcc;
  logic [7:0]  select [2][12];

  assign {data_lane_start[0], data_lane_start[1], data_chunk_start[0], data_chunk_start[1], half, bcc_bytes} =
      data_select;
  assign data_bcc = data_context[CONTEXT-3];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < 12; index++) begin
        if (data_bcc) begin
          select[lane][index] = bcc_bytes[32*lane+8*(index%4) +: 8];
        end else if (4'(index) >= {1'b0, half}) begin
          select[lane][index] = data_chunk_start[lane] + 8'(index);
        end else begin
          select[lane][index] = data_lane_start[lane] + 8'(index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      {gather_group, gather_group_last, gather_bcc, gather_lane_valid, gather_point_last,
       gather_modulation, gather_tone} <= data_context;
      for (int lane = 0; lane < 2; lane++) begin
        for (int index = 0; index < 12; index++) begin
          gather_select[96*lane+8*index +: 8] <= select[lane][index];
        end
      end
    end
  end

endmodule

// Partition output queue

module partition_output_queue #(
  parameter int DEPTH = 12
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        entry_valid,
  input  logic [1:0]  entry_lane_valid,
  input  logic [23:0] entry_i,
  input  logic [23:0] entry_q,
  input  logic [23:0] entry_tone,
  input  logic        entry_last,

  output logic        point_valid,
  input  logic        point_ready,
  output logic [1:0]  point_lane_valid,
  output logic [23:0] point_i,
  output logic [23:0] point_q,
  output logic [23:0] point_tone,
  output logic        point_last,

  output logic        credit_return
);

  localparam int WIDTH = 2 + 24 + 24 + 24 + 1;
  localparam int POINTER = $clog2(DEPTH);

  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic               load;
  logic [WIDTH-1:0]   slot_data [DEPTH];

  // Write the queue slots
  // Each slot has its own clock gate, enabled only by its write.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             slot_clk;
    logic             slot_write;
    logic [WIDTH-1:0] data;

    assign slot_write = entry_valid & (write_pointer == POINTER'(slot));

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_write | reset),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= {entry_lane_valid, entry_i, entry_q, entry_tone, entry_last};
    end

    assign slot_data[slot] = data;
  end

  // Pick the head slot
  logic [WIDTH-1:0] head;

  always_comb begin
    head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (read_pointer == POINTER'(slot)) begin
        head = slot_data[slot];
      end
    end
  end

  // Move the head into the port register
  // point_ready arrives late in the cycle, so every count and pointer is prepared for both of its
  // values and ready only selects.
  logic               filled;
  logic [POINTER:0]   count_kept;
  logic [POINTER:0]   count_taken;
  logic [POINTER-1:0] write_pointer_next;
  logic [POINTER-1:0] read_pointer_next;

  assign load = filled & (!point_valid | point_ready);
  assign credit_return = point_valid & point_ready;
  assign count_kept = count + (POINTER+1)'(entry_valid);
  assign count_taken = count_kept - 1'b1;
  assign write_pointer_next = (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
  assign read_pointer_next = (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      filled <= 1'b0;
    end else begin
      if (entry_valid) begin
        write_pointer <= write_pointer_next;
      end
      if (load) begin
        read_pointer <= read_pointer_next;
        count <= count_taken;
        filled <= (count_taken != '0);
      end else begin
        count <= count_kept;
        filled <= (count_kept != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      point_valid <= 1'b0;
    end else if (load) begin
      point_valid <= 1'b1;
    end else if (point_ready) begin
      point_valid <= 1'b0;
    end
  end

  // Gate the port register with the load
  // The gate takes the late point_ready once, instead of a hold multiplexer on every bit.
  logic port_clk;

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (load | reset),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (reset) begin
      {point_lane_valid, point_i, point_q, point_tone, point_last} <= '0;
    end else begin
      {point_lane_valid, point_i, point_q, point_tone, point_last} <= head;
    end
  end

endmodule

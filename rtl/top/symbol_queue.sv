// Symbol queue and buffer state

module symbol_queue (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            allocate,
  input  logic [1:0]      allocate_buffers,
  input  logic            symbol_done,
  input  logic [1:0]      symbol_radio,
  input  logic            symbol_buffer,

  input  logic [3:0][1:0] status_released,
  input  logic [1:0]      release_empty,

  output logic [1:0]      buffer_free,
  output logic            head_valid,
  output logic [1:0]      head_radio,
  output logic            head_buffer,
  input  logic            pop,
  output logic [2:0]      radio_waiting
);

  logic [3:0][1:0] released;
  logic [1:0][3:0] release_seen;
  logic [1:0]      busy;
  logic [1:0][1:0] queue_radio;
  logic [1:0]      queue_buffer;
  logic [1:0]      count;
  logic            read_pointer;
  logic            write_pointer;

  // Register the partitions' release pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
    end else begin
      released <= status_released;
    end
  end

  // Free a buffer once every partition has released it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 2'd0;
      release_seen <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        logic [3:0] seen;
        for (int partition = 0; partition < 4; partition++) begin
          seen[partition] = release_seen[buffer][partition] | released[partition][buffer];
        end
        if (seen == 4'hF || release_empty[buffer]) begin
          busy[buffer] <= 1'b0;
          release_seen[buffer] <= 4'd0;
        end else begin
          release_seen[buffer] <= seen;
        end
        if (allocate && allocate_buffers[buffer]) begin
          busy[buffer] <= 1'b1;
        end
      end
    end
  end

  assign buffer_free = ~busy;

  // Queue complete symbols in arrival order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_radio <= '0;
      queue_buffer <= '0;
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      if (symbol_done) begin
        queue_radio[write_pointer] <= symbol_radio;
        queue_buffer[write_pointer] <= symbol_buffer;
        write_pointer <= ~write_pointer;
      end
      if (pop && count != 2'd0) begin
        read_pointer <= ~read_pointer;
      end
      count <= count + 2'(symbol_done) - 2'(pop && count != 2'd0);
    end
  end

  assign head_valid = (count != 2'd0);
  assign head_radio = queue_radio[read_pointer];
  assign head_buffer = queue_buffer[read_pointer];

  always_comb begin
    radio_waiting = 3'd0;
    for (int slot = 0; slot < 2; slot++) begin
      if (count == 2'd2 || (count == 2'd1 && 1'(slot) == read_pointer)) begin
        radio_waiting[queue_radio[slot]] = 1'b1;
      end
    end
  end

endmodule

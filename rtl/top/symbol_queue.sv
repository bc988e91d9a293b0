// Symbol queue and buffer halves

module symbol_queue (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            allocate_request,
  input  logic            allocate_whole,
  input  logic [1:0]      allocate_radio,
  output logic            allocate_grant,
  output logic [1:0]      allocate_half,

  input  logic            symbol_done,
  input  logic [1:0]      symbol_radio,
  input  logic [3:0]      symbol_halves,

  input  logic [3:0][1:0] status_released,

  output logic            head_valid,
  output logic [1:0]      head_radio,
  output logic [3:0]      head_halves,
  input  logic            pop,
  input  logic            pop_empty,
  input  logic            idle_next,
  output logic [2:0]      radio_holding
);

  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    FREE,
    WRITING,
    WAITING,
    READING
  } half_state_t;

  // Half h is half h mod 2 of buffer h div 2
  half_state_t     state [4];
  logic [3:0][1:0] owner;
  logic [3:0]      free;
  logic [3:0]      writing;
  logic [3:0]      reading;
  logic [1:0]      buffer_writing;
  logic [1:0]      buffer_reading;
  logic [1:0]      buffer_empty;
  logic            pop_buffer;
  logic            pop_coming;
  logic [1:0]      popping;
  logic            choice_valid;
  logic            grant_half;
  logic [3:0]      granted;
  logic [3:0]      read_halves;

  logic [3:0][1:0] released;
  logic [1:0][3:0][1:0] release_count;
  logic [1:0][1:0][1:0] release_mask;
  logic [1:0]      release_read;
  logic [1:0]      release_write;
  logic [1:0][1:0] release_entries;
  logic [1:0]      release_done;
  logic [3:0]      freed;

  logic [DEPTH-1:0][1:0] queue_radio;
  logic [DEPTH-1:0][3:0] queue_halves;
  logic [1:0]      read_pointer;
  logic [1:0]      write_pointer;
  logic [2:0]      count;
  logic [3:0]      next_halves;
  logic            next_buffer;
  logic            next_startable;
  logic            offer_next;

  // Summarize the halves of each buffer
  always_comb begin
    for (int half = 0; half < 4; half++) begin
      free[half] = (state[half] == FREE);
      writing[half] = (state[half] == WRITING);
      reading[half] = (state[half] == READING);
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_writing[buffer] = writing[2 * buffer] | writing[2 * buffer + 1];
      buffer_reading[buffer] = reading[2 * buffer] | reading[2 * buffer + 1];
      buffer_empty[buffer] = free[2 * buffer] & free[2 * buffer + 1];
    end
  end

  // Grant buffer space to the parser
  // A radio A symbol needs every half. A radio B or C symbol takes a free half in a buffer that
  // no pass reads or starts to read in this cycle, because the store must never see a write
  // and a read of one buffer together. An empty buffer goes first, so that the pass of a
  // symbol already waiting in the other buffer is not held up by this symbol's writes. The
  // choice is made a cycle ahead and taken only if it still holds.
  assign pop_buffer = head_halves[2] | head_halves[3];
  assign popping[0] = pop_coming & (head_halves[0] | head_halves[1]);
  assign popping[1] = pop_coming & pop_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      allocate_half <= 2'd0;
    end else begin
      choice_valid <= 1'b1;
      if (buffer_empty[0]) begin
        allocate_half <= 2'd0;
      end else if (buffer_empty[1]) begin
        allocate_half <= 2'd2;
      end else if (free[0] && !buffer_reading[0]) begin
        allocate_half <= 2'd0;
      end else if (free[1] && !buffer_reading[0]) begin
        allocate_half <= 2'd1;
      end else if (free[2] && !buffer_reading[1]) begin
        allocate_half <= 2'd2;
      end else if (free[3] && !buffer_reading[1]) begin
        allocate_half <= 2'd3;
      end else begin
        choice_valid <= 1'b0;
      end
    end
  end

  assign grant_half = choice_valid && free[allocate_half] && !buffer_reading[allocate_half[1]] &&
                      !popping[allocate_half[1]];
  assign allocate_grant = allocate_whole ? (&free) : grant_half;
  assign granted = !(allocate_request && allocate_grant) ? 4'd0 :
                   (allocate_whole ? 4'b1111 : (4'b0001 << allocate_half));

  // Register the partitions' release pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
    end else begin
      released <= status_released;
    end
  end

  // Match releases to the passes of each buffer
  // Passes on one buffer run in the order they were started, so the oldest one still reading
  // is the one that every partition has released once more.
  always_comb begin
    freed = 4'd0;
    for (int buffer = 0; buffer < 2; buffer++) begin
      logic all_seen;
      all_seen = 1'b1;
      for (int partition = 0; partition < 4; partition++) begin
        all_seen &= (release_count[buffer][partition] != 2'd0);
      end
      release_done[buffer] = all_seen && (release_entries[buffer] != 2'd0);
      if (release_done[buffer]) begin
        freed[2 * buffer +: 2] = release_mask[buffer][release_read[buffer]];
      end
    end
  end

  assign read_halves = (pop && !pop_empty) ? head_halves : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
      release_mask <= '0;
      release_read <= 2'd0;
      release_write <= 2'd0;
      release_entries <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        logic push;
        push = (read_halves[2 * buffer +: 2] != 2'd0);
        for (int partition = 0; partition < 4; partition++) begin
          release_count[buffer][partition] <= release_count[buffer][partition] +
                                              2'(released[partition][buffer]) - 2'(release_done[buffer]);
        end
        if (push) begin
          release_mask[buffer][release_write[buffer]] <= read_halves[2 * buffer +: 2];
          release_write[buffer] <= ~release_write[buffer];
        end
        if (release_done[buffer]) begin
          release_read[buffer] <= ~release_read[buffer];
        end
        release_entries[buffer] <= release_entries[buffer] + 2'(push) - 2'(release_done[buffer]);
      end
    end
  end

  // Step each half through write, wait, read and release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int half = 0; half < 4; half++) begin
        state[half] <= FREE;
      end
      owner <= '0;
    end else begin
      for (int half = 0; half < 4; half++) begin
        if (granted[half]) begin
          state[half] <= WRITING;
          owner[half] <= allocate_radio;
        end else if (symbol_done && symbol_halves[half]) begin
          state[half] <= WAITING;
        end else if (pop && head_halves[half]) begin
          state[half] <= pop_empty ? FREE : READING;
        end else if (freed[half]) begin
          state[half] <= FREE;
        end
      end
    end
  end

  // Report each radio that holds buffer space
  always_comb begin
    radio_holding = 3'd0;
    for (int half = 0; half < 4; half++) begin
      if (!free[half]) begin
        radio_holding[owner[half]] = 1'b1;
      end
    end
  end

  // Queue complete symbols in arrival order
  // The oldest symbol is copied into the head registers, so that the grant and the scheduler
  // read it from flops. The copy trails a pop or the first push by a cycle, and the offer below
  // waits for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_radio <= '0;
      queue_halves <= '0;
      count <= 3'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      head_radio <= 2'd0;
      head_halves <= 4'd0;
    end else begin
      if (symbol_done) begin
        queue_radio[write_pointer] <= symbol_radio;
        queue_halves[write_pointer] <= symbol_halves;
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop && count != 3'd0) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(symbol_done) - 3'(pop && count != 3'd0);
      head_radio <= queue_radio[read_pointer];
      head_halves <= queue_halves[read_pointer];
    end
  end

  // Offer the oldest symbol once no symbol is being written into its buffer
  // A radio A symbol holds both buffers, so nothing else can be written into them. The offer is
  // a flop that also looks at this cycle's grant, so a pass never starts on a buffer that has
  // just been granted. It may come a cycle or two late, never early.
  assign next_halves = queue_halves[read_pointer];
  assign next_buffer = next_halves[2] | next_halves[3];
  assign next_startable = (next_halves == 4'b1111) || !buffer_writing[next_buffer];

  // Foresee the pop as well
  // The scheduler pops in the first cycle in which it is idle and a symbol is offered, so the
  // pop is known a cycle ahead and the grant reads it from a flop.
  assign offer_next = !pop && (count != 3'd0) && next_startable &&
                      !(next_buffer ? (granted[2] | granted[3]) : (granted[0] | granted[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      pop_coming <= 1'b0;
    end else begin
      head_valid <= offer_next;
      pop_coming <= offer_next && idle_next;
    end
  end

  // Check the foreseen pop
  // The flag feeds only the assertion, so synthesis removes it. It arms the check at the first
  // reset, because a simulation from a random state holds garbage here until the reset arrives.
  logic pop_check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_check_armed <= 1'b1;
    end
  end

  pop_foreseen: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !pop_check_armed)
    pop == pop_coming);

endmodule

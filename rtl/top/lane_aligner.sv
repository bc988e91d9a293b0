// Lane aligner

module lane_aligner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             pass_push,
  input  logic [1:0]       pass_radio,
  input  logic             pass_slot,
  output logic             pass_full,

  input  logic [3:0]       point_valid,
  output logic [3:0]       point_ready,
  input  logic [3:0][1:0]  point_lane_valid,
  input  logic [3:0][23:0] point_i,
  input  logic [3:0][23:0] point_q,
  input  logic [3:0][23:0] point_tone,
  input  logic [3:0]       point_last,

  output logic             precoder_valid,
  input  logic             precoder_ready,
  output logic [7:0]       precoder_lane_valid,
  output logic [95:0]      precoder_i,
  output logic [95:0]      precoder_q,
  output logic [95:0]      precoder_tone,
  output logic [23:0]      precoder_stream,
  output logic [1:0]       precoder_radio,
  output logic             precoder_last
);

  localparam int DEPTH = 2;
  localparam int PASSES = 4;

  typedef struct packed {
    logic [1:0]  lane_valid;
    logic [23:0] i;
    logic [23:0] q;
    logic [23:0] tone;
  } entry_t;

  entry_t [3:0][DEPTH-1:0] queue;
  logic [DEPTH-1:0] queue_last;
  logic [3:0]      write_pointer;
  logic [3:0]      read_pointer;
  logic [3:0][1:0] count;
  logic [3:0][1:0] count_hold;
  logic [3:0][1:0] count_pop;
  logic [3:0]      room_hold;
  logic [3:0]      room_pop;
  logic [3:0]      push;
  logic            pop;
  logic            all_held;
  logic            load;
  entry_t [3:0]    head;
  logic            head_last;
  logic [7:0]      stream_slot;

  logic [PASSES-1:0][2:0] pass_info;
  logic [2:0]      pass_write;
  logic [2:0]      pass_read;
  logic            pass_done;
  logic [1:0]      beat_radio;
  logic            beat_slot;

  // Queue each partition's entries
  assign push = point_valid & point_ready;

  for (genvar partition = 0; partition < 4; partition++) begin : g_queue
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      logic write_slot;
      logic slot_clock;
      entry_t stored;

      // Gate each entry's clock
      // An entry is clocked only when it is written. The reset is in the enable to clear it.
      assign write_slot = push[partition] && (write_pointer[partition] == 1'(slot));

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write_slot | !rst_n),
        .scan_en   (scan_en),
        .gated_clk (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= {point_lane_valid[partition], point_i[partition], point_q[partition], point_tone[partition]};
        end
      end

      assign queue[partition][slot] = stored;

      // Keep the last flag of partition 0 alone
      // The partitions run in lock-step, so their last flags are equal and only one is stored.
      if (partition == 0) begin : g_last
        logic stored_last;

        always_ff @(posedge slot_clock) begin
          if (!rst_n) begin
            stored_last <= 1'b0;
          end else begin
            stored_last <= point_last[0];
          end
        end

        assign queue_last[slot] = stored_last;
      end
    end

    assign head[partition] = queue[partition][read_pointer[partition]];

    // Prepare both outcomes of the precoder's ready
    // The ready arrives late in the cycle, so it only picks between values made without it.
    assign count_hold[partition] = count[partition] + 2'(push[partition]);
    assign count_pop[partition] = count_hold[partition] - 2'd1;
    assign room_hold[partition] = (count_hold[partition] < 2'(DEPTH));
    assign room_pop[partition] = (count_pop[partition] < 2'(DEPTH));
  end

  assign all_held = (count[0] != 2'd0) && (count[1] != 2'd0) && (count[2] != 2'd0) && (count[3] != 2'd0);
  assign load = all_held && (!precoder_valid || precoder_ready);
  assign pop = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      point_ready <= 4'd0;
    end else begin
      for (int partition = 0; partition < 4; partition++) begin
        if (push[partition]) begin
          write_pointer[partition] <= ~write_pointer[partition];
        end
        if (pop) begin
          read_pointer[partition] <= ~read_pointer[partition];
        end
      end
      count <= pop ? count_pop : count_hold;

      // Offer each partition an entry where its own queue has a free slot next cycle
      // The readies are kept apart because a partition that runs ahead (idle entries beside a
      // slow BCC user) would otherwise hold every other partition out and deadlock the aligner.
      // Two slots keep one entry a cycle flowing, because the ready seen by a partition is one
      // cycle old and its queue then holds at most one entry besides the one leaving.
      for (int partition = 0; partition < 4; partition++) begin
        point_ready[partition] <= pop ? room_pop[partition] : room_hold[partition];
      end
    end
  end

  // Queue the radio and slot of each pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_info <= '0;
      pass_write <= 3'd0;
      pass_read <= 3'd0;
    end else begin
      if (pass_push) begin
        pass_info[pass_write[1:0]] <= {pass_radio, pass_slot};
        pass_write <= pass_write + 3'd1;
      end
      if (pass_done) begin
        pass_read <= pass_read + 3'd1;
      end
    end
  end

  assign head_last = queue_last[read_pointer[0]];
  assign pass_done = load && head_last;
  assign pass_full = (pass_write[1:0] == pass_read[1:0]) && (pass_write[2] != pass_read[2]);
  assign beat_radio = pass_info[pass_read[1:0]][2:1];
  assign beat_slot = pass_info[pass_read[1:0]][0];

  // Load the precoder beat
  logic beat_clock;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (load | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (!rst_n) begin
      precoder_lane_valid <= 8'd0;
      precoder_i <= 96'd0;
      precoder_q <= 96'd0;
      precoder_tone <= 96'd0;
      stream_slot <= 8'd0;
      precoder_radio <= 2'd0;
      precoder_last <= 1'b0;
    end else begin
      for (int partition = 0; partition < 4; partition++) begin
        for (int lane = 0; lane < 2; lane++) begin
          precoder_lane_valid[2 * partition + lane] <= head[partition].lane_valid[lane];
          precoder_i[24 * partition + 12 * lane +: 12] <= head[partition].i[12 * lane +: 12];
          precoder_q[24 * partition + 12 * lane +: 12] <= head[partition].q[12 * lane +: 12];
          precoder_tone[24 * partition + 12 * lane +: 12] <= head[partition].tone[12 * lane +: 12];
          stream_slot[2 * partition + lane] <= head[partition].lane_valid[lane] & beat_slot;
        end
      end
      precoder_radio <= beat_radio;
      precoder_last <= head_last;
    end
  end

  // Form each lane's stream from its slot and partition
  // Only the slot bit is stored. The partition bits are fixed by the lane and follow its valid bit.
  for (genvar lane = 0; lane < 8; lane++) begin : g_stream
    assign precoder_stream[3 * lane +: 3] = {stream_slot[lane], {2{precoder_lane_valid[lane]}} & 2'(lane / 2)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      precoder_valid <= 1'b0;
    end else if (load) begin
      precoder_valid <= 1'b1;
    end else if (precoder_ready) begin
      precoder_valid <= 1'b0;
    end
  end

endmodule

// Bank read use counter

module bank_use_count (
  input logic         clk,
  input logic         reset,

  input logic         window_valid,
  input logic [1:0]   window_lane_valid,
  input logic         window_bcc,
  input logic         window_buffer,
  input logic [9:0]   window_word,

  input logic [7:0]   macro_enable,
  input logic [7:0]   macro_write,

  input logic         gather_valid,
  input logic         gather_bcc,
  input logic         gather_group,
  input logic [1:0]   gather_lane_valid,
  input logic [2:0]   gather_modulation,
  input logic [191:0] gather_select
);

  // Count the bits that the QAM mapper takes from a lane
  function automatic int tone_bits(input logic [2:0] modulation);
    case (modulation)
      3'd0: return 1;
      3'd7: return 12;
      default: return 2 * int'(modulation);
    endcase
  endfunction

  // Carry each step to its bank reads and on to the gather
  // The read enables act one cycle after the window, and the gather takes that read two cycles later.
  // A core reset clears each stage's valid, so a read already made when it arrives is used by nothing.
  logic       step_read;
  logic       read_step [4];
  logic       gather_step [4];
  logic       read_bcc [4];
  logic       read_buffer [4];
  logic [1:0] read_first [4];
  logic [7:0] read_enable [4];

  assign step_read = window_valid & window_lane_valid[0];

  always_ff @(posedge clk) begin
    read_step[1] <= step_read & !reset;
    gather_step[1] <= step_read & !reset;
    read_bcc[1] <= window_bcc;
    read_buffer[1] <= window_buffer;
    read_first[1] <= window_word[1:0];
    for (int stage = 2; stage < 4; stage++) begin
      read_step[stage] <= read_step[stage-1];
      gather_step[stage] <= gather_step[stage-1] & !reset;
      read_bcc[stage] <= read_bcc[stage-1];
      read_buffer[stage] <= read_buffer[stage-1];
      read_first[stage] <= read_first[stage-1];
    end
    read_enable[2] <= macro_enable & ~macro_write;
    read_enable[3] <= read_enable[2];
  end

  // Find the banks that the gather uses
  // A BCC cycle loads only its own group's four bits of each lane, and the mapper takes only the
  // modulation's bits of a valid lane.
  logic [3:0] used_banks;
  logic       gather_used;

  always_comb begin
    used_banks = 4'b0000;
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < 12; index++) begin
        if (gather_valid && gather_lane_valid[lane] &&
            index < tone_bits(gather_modulation) && (!gather_bcc || index / 4 == int'(gather_group))) begin
          used_banks[gather_select[96*lane+8*index+6 +: 2]] = 1'b1;
        end
      end
    end
  end

  assign gather_used = gather_valid & gather_lane_valid[0];

  // Count reads and their use per bank and per window offset
  localparam int REPORTED = 10;

  longint unsigned cycles = 0;
  longint unsigned steps [2] = '{0, 0};
  longint unsigned reads [2][4][2];
  longint unsigned used [2][4][2];
  longint unsigned offset_reads [4][2];
  longint unsigned offset_used [4][2];
  longint unsigned stray_reads = 0;
  longint unsigned unread_uses = 0;
  longint unsigned misplaced_steps = 0;

  initial begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int bank = 0; bank < 4; bank++) begin
        reads[buffer][bank] = '{0, 0};
        used[buffer][bank] = '{0, 0};
      end
    end
    for (int offset = 0; offset < 4; offset++) begin
      offset_reads[offset] = '{0, 0};
      offset_used[offset] = '{0, 0};
    end
  end

  always @(posedge clk) begin
    logic [7:0] step_mask;
    logic [3:0] step_banks;
    int         kind;
    int         offset;

    cycles++;
    kind = int'(read_bcc[3]);
    step_mask = read_step[3] ? 8'h0F << (4 * int'(read_buffer[3])) : 8'h00;
    step_banks = read_enable[3][4*int'(read_buffer[3]) +: 4];

    // Check that every read belongs to a step and every step to a gather
    if ((read_enable[3] & ~step_mask) != 8'h00) begin
      stray_reads++;
      if (stray_reads <= REPORTED) begin
        $display("BANK_USE_FAIL %m stray read of banks %08b outside a step at cycle %0d", read_enable[3] & ~step_mask,
                 cycles);
      end
    end
    if (gather_step[3] != gather_used) begin
      misplaced_steps++;
      if (misplaced_steps <= REPORTED) begin
        $display("BANK_USE_FAIL %m gather not two cycles after its read at cycle %0d", cycles);
      end
    end

    if (read_step[3]) begin
      steps[kind]++;
      for (int bank = 0; bank < 4; bank++) begin
        offset = (bank - int'(read_first[3])) & 3;
        if (step_banks[bank]) begin
          reads[read_buffer[3]][bank][kind]++;
          offset_reads[offset][kind]++;
        end
        if (used_banks[bank] && step_banks[bank]) begin
          used[read_buffer[3]][bank][kind]++;
          offset_used[offset][kind]++;
        end
        if (used_banks[bank] && !step_banks[bank]) begin
          unread_uses++;
          if (unread_uses <= REPORTED) begin
            $display("BANK_USE_FAIL %m bank %0d of buffer %0d (window offset %0d) used but not read at cycle %0d",
                     bank, read_buffer[3], offset, cycles);
          end
        end
      end
    end
  end

  // Print the counts when the run ends
  final begin
    string kind_name [2] = '{"ldpc", "bcc"};
    $display("BANK_USE %m cycles %0d", cycles);
    for (int kind = 0; kind < 2; kind++) begin
      $display("BANK_USE %m steps %s %0d", kind_name[kind], steps[kind]);
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int bank = 0; bank < 4; bank++) begin
          $display("BANK_USE %m bank %0d %0d %s reads %0d used %0d", buffer, bank, kind_name[kind],
                   reads[buffer][bank][kind], used[buffer][bank][kind]);
        end
      end
      for (int offset = 0; offset < 4; offset++) begin
        $display("BANK_USE %m offset %0d %s reads %0d used %0d", offset, kind_name[kind],
                 offset_reads[offset][kind], offset_used[offset][kind]);
      end
    end
    $display("BANK_USE %m errors stray_reads %0d unread_uses %0d misplaced_steps %0d", stray_reads, unread_uses,
             misplaced_steps);
  end

endmodule

// Place a counter in every partition
bind tone_partition bank_use_count u_bank_use (
  .clk               (clk),
  .reset             (reset),
  .window_valid      (window_valid),
  .window_lane_valid (window_lane_valid),
  .window_bcc        (window_bcc),
  .window_buffer     (window_buffer),
  .window_word       (window_word),
  .macro_enable      ({u_store.g_buffer[1].g_bank[3].enable, u_store.g_buffer[1].g_bank[2].enable,
                       u_store.g_buffer[1].g_bank[1].enable, u_store.g_buffer[1].g_bank[0].enable,
                       u_store.g_buffer[0].g_bank[3].enable, u_store.g_buffer[0].g_bank[2].enable,
                       u_store.g_buffer[0].g_bank[1].enable, u_store.g_buffer[0].g_bank[0].enable}),
  .macro_write       ({u_store.g_buffer[1].g_bank[3].write_hit, u_store.g_buffer[1].g_bank[2].write_hit,
                       u_store.g_buffer[1].g_bank[1].write_hit, u_store.g_buffer[1].g_bank[0].write_hit,
                       u_store.g_buffer[0].g_bank[3].write_hit, u_store.g_buffer[0].g_bank[2].write_hit,
                       u_store.g_buffer[0].g_bank[1].write_hit, u_store.g_buffer[0].g_bank[0].write_hit}),
  .gather_valid      (gather_valid),
  .gather_bcc        (gather_bcc),
  .gather_group      (gather_group),
  .gather_lane_valid (gather_lane_valid),
  .gather_modulation (gather_modulation),
  .gather_select     (gather_select)
);

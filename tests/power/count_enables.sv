// Macro enable counter

module macro_enable_count (
  input logic enable,
  input logic write
);

  longint unsigned cycles = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;

  // Count on the bench's core clock, ahead of any macro clock gate
  always @(posedge tone_mapper_tb.clk) begin
    cycles <= cycles + 1;
    if (enable && write) begin
      writes <= writes + 1;
    end
    if (enable && !write) begin
      reads <= reads + 1;
    end
  end

  // Print the counts when the run ends
  final begin
    $display("ENABLES %m cycles %0d reads %0d writes %0d", cycles, reads, writes);
  end

endmodule

// Place a counter at every macro's chip and write enables
bind fakeram_256x64 macro_enable_count u_enable_count (.enable(ce_in), .write(we_in));
bind fakeram7_256x32 macro_enable_count u_enable_count (.enable(ce_in), .write(we_in));
bind fakeram7_64x28 macro_enable_count u_enable_count (.enable(ce_in), .write(we_in));

// Testbench constants and rules
`timescale 1ns/1ps

package tone_bench_pkg;

  // Register map
  localparam logic [12:0] ADDR_ID              = 13'h000;
  localparam logic [12:0] ADDR_CONTROL         = 13'h004;
  localparam logic [12:0] ADDR_STATUS          = 13'h008;
  localparam logic [12:0] ADDR_IRQ_STATUS      = 13'h00C;
  localparam logic [12:0] ADDR_IRQ_ENABLE      = 13'h010;
  localparam logic [12:0] ADDR_LENGTH_ERRORS   = 13'h014;
  localparam logic [12:0] ADDR_DROPPED_SYMBOLS = 13'h018;
  localparam logic [12:0] ADDR_OVERRUNS        = 13'h01C;
  localparam logic [12:0] ADDR_USER_RANGE      = 13'h020;
  localparam logic [12:0] ADDR_ENTRIES         = 13'h030;
  localparam logic [12:0] ADDR_OVERRUN_LIMIT   = 13'h040;
  localparam logic [12:0] ADDR_RU_TABLE        = 13'h400;
  localparam logic [12:0] ADDR_USER_TABLE      = 13'h1000;

  localparam logic [31:0] ID_VALUE = 32'h544D_0103;

  // Overrun monitor
  localparam int LIMIT_RESET  = 13600;
  localparam int SHOW_CYCLES  = 4;
  localparam int COUNT_TOP    = 65535;

  // AHB encodings
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_BYTE    = 3'd0;
  localparam logic [2:0] HSIZE_HALF    = 3'd1;
  localparam logic [2:0] HSIZE_WORD    = 3'd2;
  localparam logic [2:0] HBURST_SINGLE = 3'd0;
  localparam logic [2:0] HBURST_INCR   = 3'd1;

  // Transfer kinds and outcomes
  localparam int KIND_READ     = 0;
  localparam int KIND_WRITE    = 1;
  localparam int KIND_IDLE_SEL = 2;
  localparam int KIND_BUSY     = 3;
  localparam int KIND_OTHER    = 4;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_PENDING = 3;
  localparam int RESP_ANY     = 4;

  // Vector file sizes
  localparam int AHB_LINES    = 4096;
  localparam int BEAT_LINES   = 65536;
  localparam int EXPECT_LINES = 65536;
  localparam int MAX_SYMBOLS  = 2048;

  localparam logic [63:0]  AHB_END    = '1;
  localparam logic [79:0]  BEAT_END   = '1;
  localparam logic [335:0] EXPECT_END = '1;

  // RU sizes and modulations
  function automatic int data_tones(input logic [2:0] ru);
    case (ru)
      3'd0: return 24;
      3'd1: return 48;
      3'd2: return 102;
      3'd3: return 234;
      3'd4: return 468;
      3'd5: return 980;
      3'd6: return 1960;
      default: return 3920;
    endcase
  endfunction

  function automatic int steps_per_ru(input logic [2:0] ru);
    case (ru)
      3'd0: return 12;
      3'd1: return 24;
      3'd2: return 54;
      3'd3: return 117;
      3'd4: return 240;
      3'd5: return 500;
      3'd6: return 1000;
      default: return 2000;
    endcase
  endfunction

  function automatic int bits_per_tone(input logic [2:0] modulation);
    case (modulation)
      3'd0: return 1;
      3'd1: return 2;
      3'd2: return 4;
      3'd3: return 6;
      3'd4: return 8;
      3'd5: return 10;
      3'd6: return 12;
      default: return 0;
    endcase
  endfunction

  // Beats that one RU entry takes on the coded-bit port
  function automatic int entry_beats(input logic [31:0] ru_entry, input logic [27:0] user_entry);
    int streams;
    int bits;
    streams = int'(user_entry[9:7]) + 1;
    bits = streams * data_tones(ru_entry[2:0]) * bits_per_tone(user_entry[3:1]);
    return (bits + 63) / 64;
  endfunction

  // Field masks of the registers
  function automatic logic [31:0] register_mask(input logic [12:0] address);
    case (address)
      ADDR_ID: return 32'hFFFF_FFFF;
      ADDR_CONTROL, ADDR_STATUS: return 32'h0000_0007;
      ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE: return 32'h0000_0003;
      ADDR_LENGTH_ERRORS, ADDR_DROPPED_SYMBOLS, ADDR_OVERRUNS, ADDR_OVERRUN_LIMIT: return 32'h0000_FFFF;
      13'h020, 13'h024, 13'h028: return 32'h0000_3F3F;
      13'h030, 13'h034, 13'h038: return 32'h0000_01FF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit is_register(input logic [12:0] address);
    return register_mask(address) != 32'h0;
  endfunction

  function automatic bit is_ru_table(input logic [12:0] address);
    return address >= 13'h400 && address <= 13'hFFC;
  endfunction

  function automatic bit is_user_table(input logic [12:0] address);
    return address >= 13'h1000 && address <= 13'h10FC;
  endfunction

  function automatic bit is_mapped(input logic [12:0] address);
    if (address[1:0] != 2'b00)
      return 1'b0;
    return is_register(address) || is_ru_table(address) || is_user_table(address);
  endfunction

  // Radio that owns a user entry, 3 for none
  function automatic int user_owner(input int entry, input logic [31:0] range_a,
                                    input logic [31:0] range_b, input logic [31:0] range_c);
    logic [31:0] ranges [3];
    ranges[0] = range_a;
    ranges[1] = range_b;
    ranges[2] = range_c;
    for (int radio = 0; radio < 3; radio++) begin
      if (entry >= int'(ranges[radio][5:0]) && entry <= int'(ranges[radio][13:8]))
        return radio;
    end
    return 3;
  endfunction

  // Beat layout of the expected precoder output
  function automatic logic [335:0] shape_mask();
    logic [335:0] mask;
    mask = '1;
    for (int lane = 0; lane < 8; lane++)
      mask[16 + 40 * lane +: 24] = '0;
    return mask;
  endfunction

endpackage

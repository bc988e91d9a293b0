// RU and user tables

module table_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [2:0]        request,
  input  logic [2:0][1:0]   select,
  input  logic [2:0][7:0]   index,
  input  logic [2:0]        write,
  input  logic [2:0][31:0]  write_data,
  output logic [2:0]        grant,
  output logic [2:0]        read_valid,
  output logic [31:0]       read_data
);

  logic        command_valid;
  logic [1:0]  command_select;
  logic [7:0]  command_index;
  logic        command_write;
  logic [31:0] command_data;
  logic [2:0]  command_owner;
  logic [2:0]  read_owner;
  logic [1:0]  read_select;
  logic [3:0]  enable;
  logic [2:0][31:0] ru_data;
  logic [27:0] user_data;
  logic [1:0]  winner;

  // Grant by fixed priority
  // Requester 0 is the stream parser, 1 the scheduler and 2 the register file. The first two
  // ask twice per table entry and leave the register file many free cycles.
  always_comb begin
    grant = 3'd0;
    winner = 2'd0;
    if (request[0]) begin
      grant = 3'b001;
      winner = 2'd0;
    end else if (request[1]) begin
      grant = 3'b010;
      winner = 2'd1;
    end else if (request[2]) begin
      grant = 3'b100;
      winner = 2'd2;
    end
  end

  // Register the command in front of the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_select <= 2'd0;
      command_index <= 8'd0;
      command_write <= 1'b0;
      command_data <= 32'd0;
      command_owner <= 3'd0;
      read_owner <= 3'd0;
      read_select <= 2'd0;
      read_valid <= 3'd0;
      read_data <= 32'd0;
    end else begin
      command_valid <= |request;
      command_select <= select[winner];
      command_index <= index[winner];
      command_write <= write[winner];
      command_data <= write_data[winner];
      command_owner <= grant & ~write;

      read_owner <= command_valid ? command_owner : 3'd0;
      read_select <= command_select;

      read_valid <= read_owner;
      if (|read_owner) begin
        read_data <= (read_select == 2'd3) ? {4'd0, user_data} : ru_data[read_select];
      end
    end
  end

  // Place the macros
  always_comb begin
    for (int table_number = 0; table_number < 4; table_number++) begin
      enable[table_number] = command_valid & (command_select == 2'(table_number));
    end
  end

  // Clock each table only on its own commands
  // The reset stays out of these enables, because a table holds no reset state and command_valid is low
  // throughout a reset.
  logic [3:0] table_clk;

  for (genvar table_number = 0; table_number < 4; table_number++) begin : g_table_gate
    clock_gate u_table_gate (
      .clk       (clk),
      .enable    (enable[table_number]),
      .scan_en   (scan_en),
      .gated_clk (table_clk[table_number])
    );
  end

  for (genvar radio = 0; radio < 3; radio++) begin : g_ru_table
    sram_256x32 u_ru_table (
      .clk        (table_clk[radio]),
      .enable     (enable[radio]),
      .write      (command_write),
      .address    (command_index),
      .write_data (command_data),
      .read_data  (ru_data[radio])
    );
  end

  sram_64x28 u_user_table (
    .clk        (table_clk[3]),
    .enable     (enable[3]),
    .write      (command_write),
    .address    (command_index[5:0]),
    .write_data (command_data[27:0]),
    .read_data  (user_data)
  );

endmodule

// Partition store

module partition_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [1:0]   store_valid,
  input  logic [19:0]  store_addr,
  input  logic [127:0] store_data,

  input  logic         read_valid,
  input  logic         read_buffer,
  input  logic [9:0]   read_word,
  input  logic [3:0]   read_banks,

  output logic [255:0] bank_data
);

  // Register the write port
  logic [1:0]  write_valid;
  logic [9:0]  write_word [2];
  logic [63:0] write_data [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 2'b00;
    end else begin
      write_valid <= store_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (store_valid[buffer]) begin
        write_word[buffer] <= store_addr[10*buffer +: 10];
        write_data[buffer] <= store_data[64*buffer +: 64];
      end
    end
  end

  // Place the window across the banks
  // A bank numbered below w0 mod 4 reads the next row, because its window word lies past the row end.
  logic       bank_read;
  logic       bank_buffer;
  logic [3:0] bank_wanted;
  logic [7:0] bank_row [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read <= 1'b0;
    end else begin
      bank_read <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      bank_buffer <= read_buffer;
      bank_wanted <= read_banks;
      for (int bank = 0; bank < 4; bank++) begin
        bank_row[bank] <= read_word[9:2] + {7'd0, (2'(bank) < read_word[1:0])};
      end
    end
  end

  // Drive the macros
  // A write wins over a read of the same macro, because the stream parser only writes buffers
  // that have been released. A read enables only the banks whose words the step uses, and the others
  // keep their last read data in the bank data register, where no used select points.
  logic [63:0] read_data [2][4];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic       write_hit;
      logic       enable;
      logic [7:0] address;
      logic       sram_clk;

      assign write_hit = write_valid[buffer] & (write_word[buffer][1:0] == 2'(bank));
      assign enable = write_hit | (bank_read & (bank_buffer == 1'(buffer)) & bank_wanted[bank]);
      assign address = write_hit ? write_word[buffer][9:2] : bank_row[bank];

      // Clock the macro only on its own accesses
      // The reset stays out of this enable, because a macro holds no reset state and both write_valid and
      // bank_read are low throughout a reset.
      clock_gate u_sram_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (sram_clk)
      );

      sram_256x64 u_sram (
        .clk        (sram_clk),
        .enable     (enable),
        .write      (write_hit),
        .address    (address),
        .write_data (write_data[buffer]),
        .read_data  (read_data[buffer][bank])
      );
    end
  end

  // Register the bank data at the channel mouths
  logic data_read;
  logic data_buffer;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_read <= 1'b0;
    end else begin
      data_read <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read) begin
      data_buffer <= bank_buffer;
    end
  end

  clock_gate u_bank_data_gate (
    .clk       (clk),
    .enable    (data_read | reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_data[64*bank +: 64] <= data_buffer ? read_data[1][bank] : read_data[0][bank];
    end
  end

endmodule

// Score store: four banks of 256 words with two entries to a word, chaining writes first.
module sce_part_score (
  input  logic        clk,
  input  logic        entry_valid,
  input  logic        entry_half,
  input  logic [9:0]  entry_index,
  input  logic        entry_last,
  input  logic [15:0] entry,
  input  logic        read,
  input  logic [1:0]  read_bank,
  input  logic [7:0]  read_row,
  output logic        read_grant,
  output logic [31:0] read_data
);

  // WRITES

  // An even entry waits for its odd partner, so every word is written whole.
  logic [15:0] even_entry;
  logic        write;
  logic [1:0]  write_bank;
  logic [7:0]  write_row;
  logic [31:0] write_data;

  assign write = entry_valid && (entry_index[0] || entry_last);
  assign write_bank = entry_index[2:1];
  assign write_row = {entry_half, entry_index[9:3]};
  assign write_data = entry_index[0] ? {entry, even_entry} : {16'd0, entry};

  always_ff @(posedge clk) begin
    if (entry_valid && !entry_index[0]) begin
      even_entry <= entry;
    end
  end

  // READS

  logic [1:0]  data_bank;
  logic [31:0] bank_data [4];

  assign read_grant = read && !(write && write_bank == read_bank);
  assign read_data = bank_data[data_bank];

  always_ff @(posedge clk) begin
    if (read_grant) begin
      data_bank <= read_bank;
    end
  end

  // BANKS

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write && write_bank == 2'(bank);
    assign bank_read = read_grant && read_bank == 2'(bank);

    sce_sram_256x32 u_sram (
      .clk       (clk),
      .enable    (bank_write || bank_read),
      .write     (bank_write),
      .address   (bank_write ? write_row : read_row),
      .write_data(write_data),
      .read_data (bank_data[bank])
    );
  end

endmodule

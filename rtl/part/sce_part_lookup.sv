// Lookup tags, the lkq_ credit sender and the tracking of open lookups.
module sce_part_lookup (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        candidate_valid,
  input  logic [31:0] candidate_hash,
  input  logic        candidate_strand,
  input  logic [13:0] candidate_position,
  output logic        candidate_take,

  output logic        lkq_valid,
  output logic [3:0]  lkq_tag,
  output logic [31:0] lkq_hash,
  input  logic        lkq_credit,

  input  logic        release_valid,
  input  logic [3:0]  release_tag,
  input  logic [3:0]  table_tag,
  output logic        table_strand,
  output logic [13:0] table_position,

  output logic        lookups_open
);

  // CREDITS

  logic       credit_returned;
  logic [2:0] credit_count;
  logic       issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credit_count <= 3'd4;
    end else begin
      credit_returned <= lkq_credit;
      credit_count <= credit_count + 3'(credit_returned) - 3'(issue);
    end
  end

  // TAG ALLOCATION

  logic [15:0] busy;
  logic [3:0]  free_tag;

  always_comb begin
    free_tag = 4'd15;
    for (int tag = 14; tag >= 0; tag--) begin
      if (!busy[tag]) begin
        free_tag = 4'(tag);
      end
    end
  end

  assign issue = candidate_valid && credit_count != '0 && busy != '1;
  assign candidate_take = issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      lkq_valid <= 1'b0;
    end else begin
      for (int tag = 0; tag < 16; tag++) begin
        if (release_valid && release_tag == 4'(tag)) begin
          busy[tag] <= 1'b0;
        end
        if (issue && free_tag == 4'(tag)) begin
          busy[tag] <= 1'b1;
        end
      end
      lkq_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lkq_tag <= free_tag;
      lkq_hash <= candidate_hash;
    end
  end

  assign lookups_open = busy != '0;

  // TAG TABLE

  logic [15:0][14:0] tag_table;

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 16; tag++) begin
      if (issue && free_tag == 4'(tag)) begin
        tag_table[tag] <= {candidate_strand, candidate_position};
      end
    end
  end

  assign table_strand = tag_table[table_tag][14];
  assign table_position = tag_table[table_tag][13:0];

endmodule

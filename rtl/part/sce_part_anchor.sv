// Anchors from lookup result beats, packed two to a word for the anchor store.
module sce_part_anchor (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic            lkr_valid,
  input  logic [3:0]      lkr_tag,
  input  logic [2:0]      lkr_count,
  input  logic [127:0]    lkr_pos,
  input  logic            lkr_last,
  input  logic [1:0]      lkr_status,

  output logic [3:0]      table_tag,
  input  logic            table_strand,
  input  logic [13:0]     table_position,
  output logic            release_valid,
  output logic [3:0]      release_tag,

  input  logic            read_start,
  input  logic            flush,

  output logic [1:0]      write_valid,
  output logic [1:0][7:0] write_row,
  output logic [1:0][91:0] write_data,

  output logic [10:0]     anchor_count,
  output logic [5:0]      landed_groups,
  output logic            overflow,
  output logic            error,
  output logic            builder_idle
);

  // RESULT BEAT CAPTURE

  logic         beat_valid;
  logic [3:0]   beat_tag;
  logic [2:0]   beat_count;
  logic [127:0] beat_positions;
  logic         beat_last;
  logic [1:0]   beat_status;
  logic         beat_clk;

  sce_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (lkr_valid),
    .test_enable(test_mode),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= lkr_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_tag <= lkr_tag;
    beat_count <= lkr_count;
    beat_positions <= lkr_pos;
    beat_last <= lkr_last;
    beat_status <= lkr_status;
  end

  assign table_tag = beat_tag;
  assign release_valid = beat_valid && beat_last;
  assign release_tag = beat_tag;

  // ANCHORS OF THE BEAT

  logic [3:0][45:0] anchor;
  logic [10:0]      room;
  logic [2:0]       accepted;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      anchor[index] = {table_strand ^ beat_positions[32 * index + 31], beat_positions[32 * index +: 31], table_position};
    end
  end

  // Anchors past slot 1,023 are dropped and the read is marked as overflowed.
  assign room = 11'd1024 - anchor_count;
  assign accepted = !beat_valid ? 3'd0 : 11'(beat_count) > room ? 3'(room) : beat_count;

  // WORD PACKING

  logic             pending_valid;
  logic [45:0]      pending;
  logic [4:0][45:0] ordered;
  logic [2:0]       total;
  logic             word0_valid;
  logic             word1_valid;
  logic [91:0]      word0;
  logic [91:0]      word1;
  logic [8:0]       word_index;
  logic             word_clk;

  // A pending even slot waits for its odd partner, because a word is always written whole.
  always_comb begin
    ordered = pending_valid ? {anchor, pending} : {46'd0, anchor};
    total = accepted + 3'(pending_valid);
    word0_valid = total >= 3'd2 || (flush && pending_valid);
    word1_valid = total >= 3'd4;
    word0 = {ordered[1], ordered[0]};
    word1 = {ordered[3], ordered[2]};
  end

  assign word_index = anchor_count[9:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else if (word_index[0]) begin
      write_valid <= {word0_valid, word1_valid};
    end else begin
      write_valid <= {word1_valid, word0_valid};
    end
  end

  sce_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (word0_valid),
    .test_enable(test_mode),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_row[1] <= word_index[8:1];
    write_row[0] <= word_index[8:1] + 8'(word_index[0]);
    if (word_index[0]) begin
      write_data[1] <= word0;
      write_data[0] <= word1;
    end else begin
      write_data[0] <= word0;
      write_data[1] <= word1;
    end
  end

  // READ COUNTS AND STATUS

  logic [9:0] landed_words;

  assign landed_groups = landed_words[9:4];

  always_ff @(posedge clk) begin
    if (!rst_n || read_start) begin
      pending_valid <= 1'b0;
      anchor_count <= '0;
      landed_words <= '0;
      overflow <= 1'b0;
      error <= 1'b0;
    end else begin
      pending_valid <= total[0] && !flush;
      anchor_count <= anchor_count + 11'(accepted);
      landed_words <= landed_words + 10'(write_valid[0]) + 10'(write_valid[1]);
      if (beat_valid && 11'(beat_count) > room) begin
        overflow <= 1'b1;
      end
      if (release_valid && beat_status == 2'd2) begin
        error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (total[0]) begin
      pending <= ordered[total - 3'd1];
    end
  end

  assign builder_idle = !beat_valid && write_valid == '0;

endmodule

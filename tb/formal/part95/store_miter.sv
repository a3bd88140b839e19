// Miter of the anchor store and its requesters against the store with bt_slot[1] stuck at 0 in even macros.

// ONE SIDE, WIRED AS IN THE PARTITION

module store_side #(
  parameter bit MUTANT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read_start,
  input  logic             seeding_done,
  input  logic             lookups_open,
  input  logic             builder_idle,
  input  logic             overflow,
  input  logic             error,
  input  logic [10:0]      anchor_count,
  input  logic [5:0]       landed_groups,
  input  logic [1:0]       write_valid,
  input  logic [1:0][7:0]  write_row,
  input  logic [1:0][91:0] write_data,
  input  logic [31:0]      read_id,
  input  logic [14:0]      read_length,
  input  logic [4:0]       kmer_length,
  input  logic [15:0]      max_dist,
  input  logic [9:0]       band,
  input  logic [5:0]       max_skip,
  input  logic [7:0]       gap_scale,
  input  logic [14:0]      min_score,
  input  logic             rd_ready,
  input  logic             an_ready,
  input  logic             bt_read,
  input  logic             bt_half,
  input  logic [9:0]       bt_slot,
  input  logic             half_free,
  input  logic             half_free_half,
  output logic             read_allowed,
  output logic             front_idle,
  output logic [1:0]       held,
  output logic             flush,
  output logic             merge_idle,
  output logic [45:0]      bt_anchor,
  output logic             rd_valid,
  output logic [31:0]      rd_id,
  output logic [14:0]      rd_length,
  output logic [4:0]       rd_k,
  output logic [15:0]      rd_max_dist,
  output logic [9:0]       rd_band,
  output logic [5:0]       rd_max_skip,
  output logic [7:0]       rd_gap_scale,
  output logic [14:0]      rd_min_score,
  output logic [10:0]      rd_count,
  output logic [1:0]       rd_cause,
  output logic             rd_half,
  output logic             an_valid,
  output logic [45:0]      an_anchor,
  output logic [9:0]       an_slot
);

  logic             read_failed;
  logic             collected;
  logic [1:0]       sort_grant;
  logic [1:0]       sort_valid;
  logic             sort_write;
  logic [1:0][7:0]  sort_row;
  logic [1:0][91:0] sort_data;
  logic [1:0][91:0] front_word;
  logic             runs_sorted;
  logic             merge_start;
  logic             front_half;
  logic [1:0]       merge_cause;
  logic             merge_valid;
  logic             merge_macro;
  logic [7:0]       merge_row;
  logic             merge_grant;
  logic [1:0][91:0] merge_word;

  assign read_failed = overflow || error;

  sce_part_run u_run (
    .clk, .rst_n, .test_mode(1'b0), .read_start, .collected, .read_failed, .anchor_count, .landed_groups,
    .grant(sort_grant), .request_valid(sort_valid), .request_write(sort_write), .request_row(sort_row),
    .request_data(sort_data), .read_word(front_word), .runs_sorted
  );

  if (MUTANT) begin : g_store
    sce_part_store_mutant u_store (
      .clk, .rst_n, .read_start, .seeding_done, .lookups_open, .builder_idle, .runs_sorted, .merge_idle,
      .overflow, .error, .half_free, .half_free_half, .read_allowed, .front_idle, .held, .flush, .collected,
      .merge_start, .front_half, .merge_cause, .write_valid, .write_row, .write_data, .sort_valid, .sort_write,
      .sort_row, .sort_data, .sort_grant, .front_word, .merge_valid, .merge_macro, .merge_row, .merge_grant,
      .merge_word, .bt_read, .bt_half, .bt_slot, .bt_anchor
    );
  end else begin : g_store
    sce_part_store u_store (
      .clk, .rst_n, .read_start, .seeding_done, .lookups_open, .builder_idle, .runs_sorted, .merge_idle,
      .overflow, .error, .half_free, .half_free_half, .read_allowed, .front_idle, .held, .flush, .collected,
      .merge_start, .front_half, .merge_cause, .write_valid, .write_row, .write_data, .sort_valid, .sort_write,
      .sort_row, .sort_data, .sort_grant, .front_word, .merge_valid, .merge_macro, .merge_row, .merge_grant,
      .merge_word, .bt_read, .bt_half, .bt_slot, .bt_anchor
    );
  end

  sce_part_merge u_merge (
    .clk, .rst_n, .test_mode(1'b0), .start(merge_start), .start_half(front_half), .start_count(anchor_count),
    .start_cause(merge_cause), .read_id, .read_length, .kmer_length, .max_dist, .band, .max_skip, .gap_scale,
    .min_score, .rd_valid, .rd_ready, .rd_id, .rd_length, .rd_k, .rd_max_dist, .rd_band, .rd_max_skip,
    .rd_gap_scale, .rd_min_score, .rd_count, .rd_cause, .rd_half, .an_valid, .an_ready, .an_anchor, .an_slot,
    .request_valid(merge_valid), .request_macro(merge_macro), .request_row(merge_row), .grant(merge_grant),
    .read_word(merge_word), .merge_idle
  );

endmodule

// MITER

module store_miter (
  input logic             clk,
  input logic             rst_n,
  input logic             read_start,
  input logic             seeding_done,
  input logic             lookups_open,
  input logic             builder_idle,
  input logic             overflow,
  input logic             error,
  input logic [10:0]      anchor_count,
  input logic [5:0]       landed_groups,
  input logic [1:0]       write_valid,
  input logic [1:0][7:0]  write_row,
  input logic [1:0][91:0] write_data,
  input logic [31:0]      read_id,
  input logic [14:0]      read_length,
  input logic [4:0]       kmer_length,
  input logic [15:0]      max_dist,
  input logic [9:0]       band,
  input logic [5:0]       max_skip,
  input logic [7:0]       gap_scale,
  input logic [14:0]      min_score,
  input logic             rd_ready,
  input logic             an_ready,
  input logic             bt_read,
  input logic             bt_half,
  input logic [9:0]       bt_slot,
  input logic             half_free,
  input logic             half_free_half
);

  typedef struct packed {
    logic        read_allowed;
    logic        front_idle;
    logic [1:0]  held;
    logic        flush;
    logic        merge_idle;
    logic [45:0] bt_anchor;
    logic        rd_valid;
    logic [31:0] rd_id;
    logic [14:0] rd_length;
    logic [4:0]  rd_k;
    logic [15:0] rd_max_dist;
    logic [9:0]  rd_band;
    logic [5:0]  rd_max_skip;
    logic [7:0]  rd_gap_scale;
    logic [14:0] rd_min_score;
    logic [10:0] rd_count;
    logic [1:0]  rd_cause;
    logic        rd_half;
    logic        an_valid;
    logic [45:0] an_anchor;
    logic [9:0]  an_slot;
  } ports_t;

  ports_t gold_ports;
  ports_t gate_ports;

  store_side #(.MUTANT(1'b0)) gold (
    .clk, .rst_n, .read_start, .seeding_done, .lookups_open, .builder_idle, .overflow, .error, .anchor_count,
    .landed_groups, .write_valid, .write_row, .write_data, .read_id, .read_length, .kmer_length, .max_dist, .band,
    .max_skip, .gap_scale, .min_score, .rd_ready, .an_ready, .bt_read, .bt_half, .bt_slot, .half_free,
    .half_free_half, .read_allowed(gold_ports.read_allowed), .front_idle(gold_ports.front_idle),
    .held(gold_ports.held), .flush(gold_ports.flush), .merge_idle(gold_ports.merge_idle),
    .bt_anchor(gold_ports.bt_anchor), .rd_valid(gold_ports.rd_valid), .rd_id(gold_ports.rd_id),
    .rd_length(gold_ports.rd_length), .rd_k(gold_ports.rd_k), .rd_max_dist(gold_ports.rd_max_dist),
    .rd_band(gold_ports.rd_band), .rd_max_skip(gold_ports.rd_max_skip), .rd_gap_scale(gold_ports.rd_gap_scale),
    .rd_min_score(gold_ports.rd_min_score), .rd_count(gold_ports.rd_count), .rd_cause(gold_ports.rd_cause),
    .rd_half(gold_ports.rd_half), .an_valid(gold_ports.an_valid), .an_anchor(gold_ports.an_anchor),
    .an_slot(gold_ports.an_slot)
  );

  store_side #(.MUTANT(1'b1)) gate (
    .clk, .rst_n, .read_start, .seeding_done, .lookups_open, .builder_idle, .overflow, .error, .anchor_count,
    .landed_groups, .write_valid, .write_row, .write_data, .read_id, .read_length, .kmer_length, .max_dist, .band,
    .max_skip, .gap_scale, .min_score, .rd_ready, .an_ready, .bt_read, .bt_half, .bt_slot, .half_free,
    .half_free_half, .read_allowed(gate_ports.read_allowed), .front_idle(gate_ports.front_idle),
    .held(gate_ports.held), .flush(gate_ports.flush), .merge_idle(gate_ports.merge_idle),
    .bt_anchor(gate_ports.bt_anchor), .rd_valid(gate_ports.rd_valid), .rd_id(gate_ports.rd_id),
    .rd_length(gate_ports.rd_length), .rd_k(gate_ports.rd_k), .rd_max_dist(gate_ports.rd_max_dist),
    .rd_band(gate_ports.rd_band), .rd_max_skip(gate_ports.rd_max_skip), .rd_gap_scale(gate_ports.rd_gap_scale),
    .rd_min_score(gate_ports.rd_min_score), .rd_count(gate_ports.rd_count), .rd_cause(gate_ports.rd_cause),
    .rd_half(gate_ports.rd_half), .an_valid(gate_ports.an_valid), .an_anchor(gate_ports.an_anchor),
    .an_slot(gate_ports.an_slot)
  );

  // RESET AND TIE

  // Both copies leave a reset cycle in one common state, and only then are compared. The
  // clock stays low so that the clock gates' latches pass their enables, as before an edge.
  logic [1:0] cycle = '0;
  logic       tie;
  logic       check;

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) cycle <= cycle + 2'd1;
  end

  assign tie = cycle == 2'd1;
  assign check = cycle != 2'd0;

  always_comb begin
    assume (!clk);
    if (cycle == 2'd0) assume (!rst_n);
    if (check) assert (gold_ports == gate_ports);
  end

  // EVEN MACROS
  // The mutant's extra read changes an even macro's read data, which must then go unused.
  logic              front_half;
  logic              merge_half;
  logic              merge_busy;
  logic [1:0][127:0] gold_read;
  logic [1:0][127:0] gate_read;
  logic              run_macro;
  logic              merge_macro;

  assign front_half = gold.g_store.u_store.front_half;
  assign merge_half = gold.g_store.u_store.merge_half;
  assign merge_busy = gold.u_merge.state != 2'd0;
  assign gold_read[0] = gold.g_store.u_store.g_macro[0].u_sram.u_macro.rd_out;
  assign gold_read[1] = gold.g_store.u_store.g_macro[2].u_sram.u_macro.rd_out;
  assign gate_read[0] = gate.g_store.u_store.g_macro[0].u_sram.u_macro.rd_out;
  assign gate_read[1] = gate.g_store.u_store.g_macro[2].u_sram.u_macro.rd_out;
  assign run_macro = gold.u_run.read_macro;
  assign merge_macro = gold.u_merge.next_index[1];

  // CHAINING UNIT
  // The guarantee that backtrack_guarantee is to prove on the partition.
  always_comb begin
    if (check && bt_read) begin
      assume (gold.u_run.state == 2'd0 || front_half != bt_half);
      assume (!gold.merge_valid || merge_half != bt_half);
    end
  end

  always_comb begin
    if (check) begin
      if (gold.u_run.read_pending && !run_macro) assert (gold_read[front_half] == gate_read[front_half]);
      if (gold.u_merge.load_pending) assert (gold_read[merge_half] == gate_read[merge_half]);
      if (gold.u_merge.fetch && !merge_macro) assert (gold_read[merge_half] == gate_read[merge_half]);
      if (!gold.g_store.u_store.backtrack_place[1]) begin
        assert (gold_read[gold.g_store.u_store.backtrack_half] == gate_read[gold.g_store.u_store.backtrack_half]);
      end
      assert (gold.u_run.state != 2'd3 && gold.u_merge.state != 2'd3);
      if (!merge_busy) begin
        assert (!gold.u_merge.load_pending && !gold.u_merge.fetch && !gold.u_merge.update && !gold.u_merge.refill_due);
      end
      if (gold.u_merge.load_pending) assert (gold.u_merge.state == 2'd1);
      if (gold.u_merge.fetch || gold.u_merge.refill_due) assert (gold.u_merge.state == 2'd2);
    end
  end

  `include "registers.svh"

endmodule

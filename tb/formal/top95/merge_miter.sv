// Miter of the run merge against its copy with load_pending inverted where it clears update_index.
module merge_miter (
  input logic             clk,
  input logic             rst_n,
  input logic             start,
  input logic             start_half,
  input logic [10:0]      start_count,
  input logic [1:0]       start_cause,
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
  input logic             grant,
  input logic [1:0][91:0] read_word
);

  typedef struct packed {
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
    logic        request_valid;
    logic        request_macro;
    logic [7:0]  request_row;
    logic        merge_idle;
  } ports_t;

  ports_t gold_ports;
  ports_t gate_ports;

  // Functional mode only: with test_mode 1 the heads load update_index in every cycle.
  sce_part_merge gold (
    .clk, .rst_n, .test_mode(1'b0), .start, .start_half, .start_count, .start_cause, .read_id, .read_length,
    .kmer_length, .max_dist, .band, .max_skip, .gap_scale, .min_score, .rd_ready, .an_ready, .grant, .read_word,
    .rd_valid(gold_ports.rd_valid), .rd_id(gold_ports.rd_id), .rd_length(gold_ports.rd_length),
    .rd_k(gold_ports.rd_k), .rd_max_dist(gold_ports.rd_max_dist), .rd_band(gold_ports.rd_band),
    .rd_max_skip(gold_ports.rd_max_skip), .rd_gap_scale(gold_ports.rd_gap_scale),
    .rd_min_score(gold_ports.rd_min_score), .rd_count(gold_ports.rd_count), .rd_cause(gold_ports.rd_cause),
    .rd_half(gold_ports.rd_half), .an_valid(gold_ports.an_valid), .an_anchor(gold_ports.an_anchor),
    .an_slot(gold_ports.an_slot), .request_valid(gold_ports.request_valid),
    .request_macro(gold_ports.request_macro), .request_row(gold_ports.request_row),
    .merge_idle(gold_ports.merge_idle)
  );

  sce_part_merge_mutant gate (
    .clk, .rst_n, .test_mode(1'b0), .start, .start_half, .start_count, .start_cause, .read_id, .read_length,
    .kmer_length, .max_dist, .band, .max_skip, .gap_scale, .min_score, .rd_ready, .an_ready, .grant, .read_word,
    .rd_valid(gate_ports.rd_valid), .rd_id(gate_ports.rd_id), .rd_length(gate_ports.rd_length),
    .rd_k(gate_ports.rd_k), .rd_max_dist(gate_ports.rd_max_dist), .rd_band(gate_ports.rd_band),
    .rd_max_skip(gate_ports.rd_max_skip), .rd_gap_scale(gate_ports.rd_gap_scale),
    .rd_min_score(gate_ports.rd_min_score), .rd_count(gate_ports.rd_count), .rd_cause(gate_ports.rd_cause),
    .rd_half(gate_ports.rd_half), .an_valid(gate_ports.an_valid), .an_anchor(gate_ports.an_anchor),
    .an_slot(gate_ports.an_slot), .request_valid(gate_ports.request_valid),
    .request_macro(gate_ports.request_macro), .request_row(gate_ports.request_row),
    .merge_idle(gate_ports.merge_idle)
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

  // UPDATE INDEX

  // Loads come only in LOAD, where no refill is due, so the mutant has cleared update_index
  // before a run of loads and it is compared only in a cycle with update.
  always_comb begin
    if (check) begin
      assert (gold.state != 2'd3);
      if (gold.state != 2'd2) assert (!gold.fetch && !gold.refill_due);
      if (gold.load_pending) assert (gold.state == 2'd1 && gate.update_index == '0);
      if (gold.update) assert (gold.update_index == gate.update_index);
    end
  end

  `include "registers.svh"

endmodule

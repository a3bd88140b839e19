// Miter of stream 3 and the engine idle count against a copy with credit_count == 4 stuck at 1 in quiet.

// ONE SIDE, WIRED AS IN THE TOP

module quiet_side #(
  parameter bit MUTANT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [2:0]  start_entry,
  input  logic [14:0] start_length,
  input  logic [8:0]  start_word,
  input  logic [63:0] header0,
  input  logic [63:0] header1,
  input  logic        grant,
  input  logic        data_valid,
  input  logic [63:0] data,
  input  logic        data_last,
  input  logic        seq_credit,
  input  logic        others_quiet,      // every other term of engine_quiet
  input  logic        apb_rst_n,
  input  logic        request,
  input  logic [1:0]  request_op,
  input  logic [3:0]  request_index,
  input  logic [31:0] request_data,
  input  logic [9:0]  image_seed,
  input  logic [25:0] image_chain0,
  input  logic [28:0] image_chain1,
  input  logic [31:0] image_table_base,
  input  logic [4:0]  image_bucket_bits,
  input  logic        sweep_busy,
  input  logic [31:0] reads,
  input  logic [31:0] anchors,
  input  logic        counters_settled,
  output logic [222:0] ports
);

  logic        ready;
  logic        quiet;
  logic        request_ring;
  logic [8:0]  request_word;
  logic [1:0]  request_lane;
  logic        request_last;
  logic        done;
  logic [2:0]  done_entry;
  logic        seq_valid;
  logic [63:0] seq_data;
  logic        seq_hdr;
  logic        seq_last;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;
  logic [4:0]  cfg_k;
  logic [4:0]  cfg_w;
  logic [15:0] cfg_max_dist;
  logic [9:0]  cfg_band;
  logic [5:0]  cfg_max_skip;
  logic [7:0]  cfg_gap_scale;
  logic [14:0] cfg_min_score;
  logic [31:0] table_base;
  logic [4:0]  bucket_bits;
  logic        sweep_start;
  logic        sweep_starting;

  if (MUTANT) begin : g_stream
    sce_top_dispatch_stream_mutant u_stream (
      .clk, .rst_n, .test_mode(1'b0), .start, .start_entry, .start_length, .start_word, .header0, .header1,
      .ready, .quiet, .request(request_ring), .request_word, .request_lane, .request_last, .grant, .data_valid,
      .data, .data_last, .done, .done_entry, .seq_valid, .seq_data, .seq_hdr, .seq_last, .seq_credit
    );
  end else begin : g_stream
    sce_top_dispatch_stream u_stream (
      .clk, .rst_n, .test_mode(1'b0), .start, .start_entry, .start_length, .start_word, .header0, .header1,
      .ready, .quiet, .request(request_ring), .request_word, .request_lane, .request_last, .grant, .data_valid,
      .data, .data_last, .done, .done_entry, .seq_valid, .seq_data, .seq_hdr, .seq_last, .seq_credit
    );
  end

  sce_top_handshake u_handshake (
    .clk, .rst_n, .test_mode(1'b0), .apb_rst_n, .request, .request_op, .request_index, .request_data,
    .image_seed, .image_chain0, .image_chain1, .image_table_base, .image_bucket_bits, .acknowledge,
    .response_error, .response_data, .engine_quiet(others_quiet && quiet), .sweep_busy, .reads, .anchors,
    .counters_settled, .cfg_k, .cfg_w, .cfg_max_dist, .cfg_band, .cfg_max_skip, .cfg_gap_scale, .cfg_min_score,
    .table_base, .bucket_bits, .sweep_start, .sweep_starting
  );

  assign ports = {ready, request_ring, request_word, request_lane, request_last, done, done_entry, seq_valid,
                  seq_data, seq_hdr, seq_last, acknowledge, response_error, response_data, cfg_k, cfg_w,
                  cfg_max_dist, cfg_band, cfg_max_skip, cfg_gap_scale, cfg_min_score, table_base, bucket_bits,
                  sweep_start, sweep_starting};

endmodule

// MITER

module quiet_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [2:0]  start_entry,
  input logic [14:0] start_length,
  input logic [8:0]  start_word,
  input logic [63:0] header0,
  input logic [63:0] header1,
  input logic        grant,
  input logic        data_valid,
  input logic [63:0] data,
  input logic        data_last,
  input logic        seq_credit,
  input logic        others_quiet,
  input logic        apb_rst_n,
  input logic        request,
  input logic [1:0]  request_op,
  input logic [3:0]  request_index,
  input logic [31:0] request_data,
  input logic [9:0]  image_seed,
  input logic [25:0] image_chain0,
  input logic [28:0] image_chain1,
  input logic [31:0] image_table_base,
  input logic [4:0]  image_bucket_bits,
  input logic        sweep_busy,
  input logic [31:0] reads,
  input logic [31:0] anchors,
  input logic        counters_settled
);

  logic [222:0] gold_ports;
  logic [222:0] gate_ports;

  quiet_side #(.MUTANT(1'b0)) gold (
    .clk, .rst_n, .start, .start_entry, .start_length, .start_word, .header0, .header1, .grant, .data_valid, .data,
    .data_last, .seq_credit, .others_quiet, .apb_rst_n, .request, .request_op, .request_index, .request_data,
    .image_seed, .image_chain0, .image_chain1, .image_table_base, .image_bucket_bits, .sweep_busy, .reads,
    .anchors, .counters_settled, .ports(gold_ports)
  );

  quiet_side #(.MUTANT(1'b1)) gate (
    .clk, .rst_n, .start, .start_entry, .start_length, .start_word, .header0, .header1, .grant, .data_valid, .data,
    .data_last, .seq_credit, .others_quiet, .apb_rst_n, .request, .request_op, .request_index, .request_data,
    .image_seed, .image_chain0, .image_chain1, .image_table_base, .image_bucket_bits, .sweep_busy, .reads,
    .anchors, .counters_settled, .ports(gate_ports)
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

  // ENGINE IDLE COUNT

  // The mutant's stream is quiet whenever the design's is, so its count runs ahead. Both must
  // stay below eight or agree.
  always_comb begin
    if (check) begin
      assert (gold.u_handshake.quiet_count <= gate.u_handshake.quiet_count);
      assert (gold.u_handshake.quiet_count[3] == gate.u_handshake.quiet_count[3]);
    end
  end

  `include "registers.svh"

endmodule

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
  input  logic        others_quiet,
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
  input logic        rest_quiet,        // the terms of engine_quiet other than stream 3 and partition 3
  input logic        read_allowed,
  input logic        advance,
  input logic        rest_idle,         // the terms of partition 3's sts_idle other than its intake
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
  logic         seq_credit;
  logic         sts_idle;
  logic         others_quiet;

  assign others_quiet = rest_quiet && sts_idle;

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

  // PARTITION 3, WIRED AS IN THE TOP
  // The intake is the partition's own. Its other idle terms, read_allowed and advance are left free.
  logic part_rst_n;
  logic reset_n;
  logic part_sts_idle;

  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
    reset_n <= part_rst_n;
  end

  sce_part_intake u_intake (
    .clk, .rst_n(reset_n), .test_mode(1'b0), .seq_valid(gold.seq_valid), .seq_data(gold.seq_data), .seq_credit,
    .read_allowed, .read_start(), .queue_empty(), .intake_idle(), .read_id(), .read_length(), .kmer_length(),
    .window_length(), .max_dist(), .band(), .max_skip(), .gap_scale(), .min_score(), .advance, .group_valid(),
    .group_first(), .group_last(), .group_position(), .group_bases()
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      part_sts_idle <= 1'b1;
    end else begin
      part_sts_idle <= u_intake.queue_empty && u_intake.intake_idle && rest_idle;
    end
  end

  always_ff @(posedge clk) begin
    sts_idle <= part_sts_idle;
  end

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

  // The partition takes its reset two cycles after the stream, so a core reset of one or two cycles
  // could leave credits in flight. The specification holds the rst_n pin low for three pclk periods
  // (27 cycles), so every core reset here lasts at least three cycles.
  logic [2:0] reset_history = 3'b111;
  logic       settled;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst_n};
  end

  assign settled = reset_history[0] || reset_history == 3'b000;

  always_comb begin
    assert (cycle != 2'd3);
    if (cycle == 2'd0) assert (reset_history == 3'b111);
    if (cycle == 2'd1) assert (reset_history == 3'b110);
    if (!reset_history[0] && reset_history[1]) assume (!rst_n);
    if (reset_history[1:0] == 2'b00 && reset_history[2]) assume (!rst_n);
  end

  // RING AND DISPATCH
  // Proved by dispatch_guarantee on the staging ring and the dispatcher.
  logic granted1;
  logic granted2;
  logic granted3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted1 <= 1'b0;
      granted2 <= 1'b0;
      granted3 <= 1'b0;
    end else begin
      granted1 <= grant;
      granted2 <= granted1;
      granted3 <= granted2;
    end
  end

  always_comb begin
    if (check) begin
      assume (!grant || gold.g_stream.u_stream.request);
      assume (data_valid == granted3);
      assume (!start || gold.g_stream.u_stream.ready);
    end
  end

  // STREAM 3
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] HEADER0 = 3'd1;
  localparam logic [2:0] HEADER1 = 3'd2;
  localparam logic [2:0] BASE = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  logic [2:0] state;
  logic [2:0] credits;
  logic       draining;
  logic [2:0] idle_age;
  logic [4:0] in_flight;

  assign state = gold.g_stream.u_stream.state;
  assign credits = gold.g_stream.u_stream.credit_count;
  assign draining = gold.g_stream.u_stream.drain_count;
  assign in_flight = 5'(credits) + 5'(granted1) + 5'(granted2) + 5'(granted3) + 5'(gold.seq_valid)
                     + 5'(u_intake.queue_count) + 5'(seq_credit);

  always_ff @(posedge clk) begin
    if (!rst_n || state != IDLE) begin
      idle_age <= 3'd0;
    end else if (idle_age != 3'd7) begin
      idle_age <= idle_age + 3'd1;
    end
  end

  always_comb begin
    if (check) begin
      assert (part_rst_n == reset_history[0]);
      if (!reset_history[0]) begin
        assert (state == IDLE && credits == 3'd4 && !gold.seq_valid);
        assert (!granted1 && !granted2 && !granted3);
      end
      if (cycle == 2'd2) assert (reset_n == reset_history[1]);
      if (idle_age >= 3'd1) assert (reset_history[0]);
      if (idle_age >= 3'd2) assert (reset_history[1]);
      if (idle_age >= 3'd3) assert (reset_history[2]);
      assert (state <= DRAIN);
      if (granted1) assert (state == BASE || (state == DRAIN && draining));
      if (granted2) assert (state == BASE || state == DRAIN);
      if (granted3) assert (state == BASE || state == DRAIN || (state == IDLE && idle_age == 3'd0));
      if (state == HEADER0) assert (credits >= 3'd2);
      if (state == HEADER1) assert (credits >= 3'd1);
      if (state == IDLE && idle_age >= 3'd2) assert (!gold.seq_valid);
    end
  end

  // CREDITS
  // Every credit is with the stream, in the ring, on seq_, in the receive queue or on its way back.
  always_comb begin
    if (check && settled) begin
      assert (in_flight == 5'd4);
      if (!reset_n) begin
        assert (credits == 3'd4 && u_intake.queue_count == '0 && !seq_credit);
      end
    end
  end

  // PARTITION IDLE
  // Four cycles after the stream returns to IDLE every beat still out is in the receive queue.
  always_comb begin
    if (check) begin
      if (seq_credit) assert (!part_sts_idle);
      if (state == IDLE && idle_age >= 3'd3 && credits != 3'd4) assert (!part_sts_idle);
      if (state == IDLE && idle_age >= 3'd4 && credits != 3'd4) assert (!sts_idle);
    end
  end

  // ENGINE IDLE COUNT

  // The mutant's stream is quiet whenever the design's is, so its count runs ahead, by at most
  // five, and only while stream 3 waits for credits or in the cycle after.
  logic [3:0] gold_count;
  logic [3:0] gate_count;

  assign gold_count = gold.u_handshake.quiet_count;
  assign gate_count = gate.u_handshake.quiet_count;

  always_comb begin
    if (check) begin
      assert (gold_count <= gate_count);
      assert (gold_count[3] == gate_count[3]);
      if (state == IDLE && credits != 3'd4) begin
        assert (gold_count == 4'd0);
        assert (idle_age >= 3'd5 ? gate_count == 4'd0 : gate_count <= 4'(idle_age));
      end
      if (gold_count != gate_count) begin
        assert (gold_count == 4'd0 && gate_count <= 4'd5);
        assert (state != IDLE || credits != 3'd4 || !sts_idle);
      end
    end
  end

  `include "registers.svh"

endmodule

// Miter of the score store, backtracking and records against bank 1's read grant stuck at 1.

// ONE SIDE, WIRED AS IN THE CHAINING UNIT

module score_side #(
  parameter bit MUTANT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        entry_valid,
  input  logic        entry_half,
  input  logic [9:0]  entry_index,
  input  logic        entry_last,
  input  logic [15:0] entry,
  input  logic        go,
  input  logic [10:0] count,
  input  logic        score_half,
  input  logic        anchor_half,
  input  logic [31:0] read_id,
  input  logic [1:0]  cause,
  input  logic [4:0]  k,
  input  logic [15:0] max_dist,
  input  logic [9:0]  band,
  input  logic [7:0]  gap_scale,
  input  logic [14:0] min_score,
  input  logic [45:0] bt_anchor,
  input  logic        chn_credit,
  output logic        done,
  output logic        bt_read,
  output logic        bt_half,
  output logic [9:0]  bt_slot,
  output logic        pending,
  output logic        chn_valid,
  output logic [63:0] chn_data,
  output logic        chn_last
);

  logic        score_read;
  logic [1:0]  score_bank;
  logic [7:0]  score_row;
  logic        score_grant;
  logic [31:0] score_data;
  logic        push;
  logic        push_chain;
  logic [31:0] push_id;
  logic [15:0] push_value;
  logic [10:0] push_count;
  logic        push_strand;
  logic [1:0]  push_cause;
  logic [30:0] push_head_ref;
  logic [13:0] push_head_query;
  logic        push_end;
  logic [30:0] push_end_ref;
  logic [13:0] push_end_query;
  logic [3:0]  queue_room;

  if (MUTANT) begin : g_score
    sce_part_score_mutant u_score (
      .clk, .entry_valid, .entry_half, .entry_index, .entry_last, .entry, .read(score_read),
      .read_bank(score_bank), .read_row(score_row), .read_grant(score_grant), .read_data(score_data)
    );
  end else begin : g_score
    sce_part_score u_score (
      .clk, .entry_valid, .entry_half, .entry_index, .entry_last, .entry, .read(score_read),
      .read_bank(score_bank), .read_row(score_row), .read_grant(score_grant), .read_data(score_data)
    );
  end

  sce_part_backtrack u_backtrack (
    .clk, .rst_n, .test_mode(1'b0), .go, .count, .score_half, .anchor_half, .read_id, .cause, .k, .max_dist,
    .band, .gap_scale, .min_score, .done, .score_read, .score_bank, .score_row, .score_grant, .score_data,
    .bt_read, .bt_half, .bt_slot, .bt_anchor, .queue_room, .push, .push_chain, .push_id, .push_value,
    .push_count, .push_strand, .push_cause, .push_head_ref, .push_head_query, .push_end, .push_end_ref,
    .push_end_query
  );

  sce_part_record u_record (
    .clk, .rst_n, .test_mode(1'b0), .push, .push_chain, .push_id, .push_value, .push_count, .push_strand,
    .push_cause, .push_head_ref, .push_head_query, .push_end, .push_end_ref, .push_end_query, .queue_room,
    .pending, .chn_valid, .chn_data, .chn_last, .chn_credit
  );

endmodule

// MITER

module score_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        entry_valid,
  input logic        entry_half,
  input logic [9:0]  entry_index,
  input logic        entry_last,
  input logic [15:0] entry,
  input logic        go,
  input logic [10:0] count,
  input logic        score_half,
  input logic        anchor_half,
  input logic [31:0] read_id,
  input logic [1:0]  cause,
  input logic [4:0]  k,
  input logic [15:0] max_dist,
  input logic [9:0]  band,
  input logic [7:0]  gap_scale,
  input logic [14:0] min_score,
  input logic [45:0] bt_anchor,
  input logic        chn_credit
);

  typedef struct packed {
    logic        done;
    logic        bt_read;
    logic        bt_half;
    logic [9:0]  bt_slot;
    logic        pending;
    logic        chn_valid;
    logic [63:0] chn_data;
    logic        chn_last;
  } ports_t;

  ports_t gold_ports;
  ports_t gate_ports;

  score_side #(.MUTANT(1'b0)) gold (
    .clk, .rst_n, .entry_valid, .entry_half, .entry_index, .entry_last, .entry, .go, .count, .score_half,
    .anchor_half, .read_id, .cause, .k, .max_dist, .band, .gap_scale, .min_score, .bt_anchor, .chn_credit,
    .done(gold_ports.done), .bt_read(gold_ports.bt_read), .bt_half(gold_ports.bt_half),
    .bt_slot(gold_ports.bt_slot), .pending(gold_ports.pending), .chn_valid(gold_ports.chn_valid),
    .chn_data(gold_ports.chn_data), .chn_last(gold_ports.chn_last)
  );

  score_side #(.MUTANT(1'b1)) gate (
    .clk, .rst_n, .entry_valid, .entry_half, .entry_index, .entry_last, .entry, .go, .count, .score_half,
    .anchor_half, .read_id, .cause, .k, .max_dist, .band, .gap_scale, .min_score, .bt_anchor, .chn_credit,
    .done(gate_ports.done), .bt_read(gate_ports.bt_read), .bt_half(gate_ports.bt_half),
    .bt_slot(gate_ports.bt_slot), .pending(gate_ports.pending), .chn_valid(gate_ports.chn_valid),
    .chn_data(gate_ports.chn_data), .chn_last(gate_ports.chn_last)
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

  // The anchor store reads bt_slot only in a cycle with bt_read, as store_miter proves.
  always_comb begin
    assume (!clk);
    if (cycle == 2'd0) assume (!rst_n);
    if (check) begin
      assert (gold_ports.done == gate_ports.done && gold_ports.bt_read == gate_ports.bt_read);
      assert (gold_ports.bt_half == gate_ports.bt_half);
      if (gold_ports.bt_read) assert (gold_ports.bt_slot == gate_ports.bt_slot);
      assert (gold_ports.pending == gate_ports.pending && gold_ports.chn_valid == gate_ports.chn_valid);
      assert (gold_ports.chn_data == gate_ports.chn_data && gold_ports.chn_last == gate_ports.chn_last);
    end
  end

  // QUALIFIED STATE

  // Data loaded from score_data outside a granted read is garbage in both copies, so
  // each register of that path is compared only while its stage is valid.
  localparam int TRACK = 10;

  logic       entry_read;
  logic [9:0] track_valid;

  assign entry_read = gold.u_backtrack.entry_valid;

  always_comb begin
    for (int stage = 0; stage < TRACK; stage++) begin
      track_valid[stage] = gold.u_backtrack.track_valid[stage];
    end
  end

  always_comb begin
    if (check) begin
      if (entry_read && gold.g_score.u_score.data_bank == 2'd1) begin
        assert (gold.g_score.u_score.g_bank[1].u_sram.u_macro.rd_out == gate.g_score.u_score.g_bank[1].u_sram.u_macro.rd_out);
      end
      if (gold.u_backtrack.claim_valid) assert (gold.u_backtrack.claim_entry == gate.u_backtrack.claim_entry);
      for (int stage = 0; stage < TRACK; stage++) begin
        if (track_valid[stage]) assert (gold.u_backtrack.track[stage] == gate.u_backtrack.track[stage]);
      end
      if (track_valid[2]) begin
        assert (gold.u_backtrack.gain_head_ref == gate.u_backtrack.gain_head_ref);
        assert (gold.u_backtrack.gain_later == gate.u_backtrack.gain_later);
        assert (gold.u_backtrack.gain_earlier == gate.u_backtrack.gain_earlier);
      end
      if (track_valid[3]) begin
        assert (gold.u_backtrack.u_gain.stage1_dr_low == gate.u_backtrack.u_gain.stage1_dr_low);
        assert (gold.u_backtrack.u_gain.stage1_dr_high == gate.u_backtrack.u_gain.stage1_dr_high);
        assert (gold.u_backtrack.u_gain.stage1_dq == gate.u_backtrack.u_gain.stage1_dq);
      end
      if (track_valid[4]) begin
        assert (gold.u_backtrack.u_gain.stage2_ok == gate.u_backtrack.u_gain.stage2_ok);
        assert (gold.u_backtrack.u_gain.stage2_dd == gate.u_backtrack.u_gain.stage2_dd);
        assert (gold.u_backtrack.u_gain.stage2_nearer == gate.u_backtrack.u_gain.stage2_nearer);
      end
      if (track_valid[5]) begin
        assert (gold.u_backtrack.u_gain.stage3_candidate == gate.u_backtrack.u_gain.stage3_candidate);
        assert (gold.u_backtrack.u_gain.stage3_dd == gate.u_backtrack.u_gain.stage3_dd);
        assert (gold.u_backtrack.u_gain.stage3_log == gate.u_backtrack.u_gain.stage3_log);
        assert (gold.u_backtrack.u_gain.stage3_span == gate.u_backtrack.u_gain.stage3_span);
      end
      if (track_valid[6]) begin
        assert (gold.u_backtrack.u_gain.stage4_candidate == gate.u_backtrack.u_gain.stage4_candidate);
        for (int pair = 0; pair < 4; pair++) begin
          assert (gold.u_backtrack.u_gain.stage4_pair[pair] == gate.u_backtrack.u_gain.stage4_pair[pair]);
        end
        assert (gold.u_backtrack.u_gain.stage4_log == gate.u_backtrack.u_gain.stage4_log);
        assert (gold.u_backtrack.u_gain.stage4_span == gate.u_backtrack.u_gain.stage4_span);
      end
      if (track_valid[7]) begin
        assert (gold.u_backtrack.u_gain.stage5_candidate == gate.u_backtrack.u_gain.stage5_candidate);
        assert (gold.u_backtrack.u_gain.stage5_low == gate.u_backtrack.u_gain.stage5_low);
        assert (gold.u_backtrack.u_gain.stage5_high == gate.u_backtrack.u_gain.stage5_high);
        assert (gold.u_backtrack.u_gain.stage5_log == gate.u_backtrack.u_gain.stage5_log);
        assert (gold.u_backtrack.u_gain.stage5_span == gate.u_backtrack.u_gain.stage5_span);
      end
      if (track_valid[8]) begin
        assert (gold.u_backtrack.u_gain.stage6_candidate == gate.u_backtrack.u_gain.stage6_candidate);
        assert (gold.u_backtrack.u_gain.stage6_penalty == gate.u_backtrack.u_gain.stage6_penalty);
        assert (gold.u_backtrack.u_gain.stage6_span == gate.u_backtrack.u_gain.stage6_span);
      end
      if (track_valid[9]) begin
        assert (gold.u_backtrack.u_gain.candidate == gate.u_backtrack.u_gain.candidate);
        assert (gold.u_backtrack.u_gain.gain == gate.u_backtrack.u_gain.gain);
      end
      if (gold.u_backtrack.update_valid || gold.u_backtrack.contest_valid) begin
        assert (gold.u_backtrack.update_claimed == gate.u_backtrack.update_claimed);
        assert (gold.u_backtrack.update_takes == gate.u_backtrack.update_takes);
        assert (gold.u_backtrack.update_contested == gate.u_backtrack.update_contested);
        assert (gold.u_backtrack.update_may_emit == gate.u_backtrack.update_may_emit);
        assert (gold.u_backtrack.update_pred_slot == gate.u_backtrack.update_pred_slot);
        assert (gold.u_backtrack.update_anchor == gate.u_backtrack.update_anchor);
        assert (gold.u_backtrack.update_gain == gate.u_backtrack.update_gain);
        assert (gold.u_backtrack.update_score == gate.u_backtrack.update_score);
        assert (gold.u_backtrack.update_count == gate.u_backtrack.update_count);
        assert (gold.u_backtrack.update_end == gate.u_backtrack.update_end);
      end
      if (gold.u_backtrack.close_valid) begin
        assert (gold.u_backtrack.close_score == gate.u_backtrack.close_score);
        assert (gold.u_backtrack.close_count == gate.u_backtrack.close_count);
        assert (gold.u_backtrack.close_end == gate.u_backtrack.close_end);
      end
    end
  end

  `include "registers.svh"

endmodule

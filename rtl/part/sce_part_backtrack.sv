// Backtracking of one read: reverse scan, open chains by claimed anchor and the records.
module sce_part_backtrack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        go,               // a chained read waits, fields below hold until done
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
  output logic        done,             // the end-of-read record is pushed
  output logic        score_read,
  output logic [1:0]  score_bank,
  output logic [7:0]  score_row,
  input  logic        score_grant,
  input  logic [31:0] score_data,
  output logic        bt_read,
  output logic        bt_half,
  output logic [9:0]  bt_slot,
  input  logic [45:0] bt_anchor,
  input  logic [3:0]  queue_room,
  output logic        push,
  output logic        push_chain,
  output logic [31:0] push_id,
  output logic [15:0] push_value,
  output logic [10:0] push_count,
  output logic        push_strand,
  output logic [1:0]  push_cause,
  output logic [30:0] push_head_ref,
  output logic [30:0] push_end_ref,
  output logic [13:0] push_head_query,
  output logic [13:0] push_end_query
);

  localparam int GAIN_DEPTH = 7;

  // ISSUE

  // Every anchor in flight may close a chain, so an anchor is issued only while the record
  // queue has room for all of them. Anchors known not to emit give their room back early.
  logic        active;
  logic [9:0]  visit;
  logic [10:0] remaining;
  logic [3:0]  reserved;
  logic [15:0] records;
  logic        want;
  logic        issued;
  logic        pipe_busy;
  logic        finish;
  logic        resolve_early;
  logic        resolve_late;

  assign want = active && remaining != 11'd0 && reserved < queue_room;
  assign score_read = want;
  assign score_bank = visit[2:1];
  assign score_row = {score_half, visit[9:3]};
  assign issued = want && score_grant;
  assign finish = active && remaining == 11'd0 && !pipe_busy && queue_room != 4'd0;
  assign done = finish;

  // ENTRY READ

  logic        entry_valid;
  logic [4:0]  entry_index;
  logic        claim_valid_stage;
  logic [4:0]  claim_slot;
  logic [15:0] claim_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      claim_valid_stage <= 1'b0;
    end else begin
      entry_valid <= issued;
      claim_valid_stage <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_index <= visit[4:0];
    claim_slot <= entry_index;
    claim_entry <= entry_index[0] ? score_data[31:16] : score_data[15:0];
  end

  // CLAIMS

  // An open chain waits at the anchor it has claimed, modulo 32. A link spans at most 32
  // anchors, so no two open claims share an entry. A link of 32 claims the entry that the
  // current anchor is vacating, which therefore counts as free.
  logic       claimed [32];
  logic [4:0] pred_slot;
  logic       has_pred;
  logic [4:0] pred_offset;
  logic       is_claimed;
  logic       takes;
  logic       may_emit;

  assign has_pred = claim_entry[15];
  assign pred_offset = claim_entry[14:10];
  assign pred_slot = claim_slot - pred_offset - 5'd1;
  assign is_claimed = claimed[claim_slot];
  assign takes = has_pred && (pred_offset == 5'd31 || !claimed[pred_slot]);
  assign may_emit = !takes && (is_claimed || {11'd0, k} >= {1'b0, min_score});
  assign resolve_early = claim_valid_stage && !may_emit;

  assign bt_read = claim_valid_stage;
  assign bt_half = anchor_half;
  assign bt_slot = claim_entry[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n || (go && !active)) begin
      for (int slot = 0; slot < 32; slot++) begin
        claimed[slot] <= 1'b0;
      end
    end else if (claim_valid_stage) begin
      claimed[claim_slot] <= 1'b0;
      if (takes) begin
        claimed[pred_slot] <= 1'b1;
      end
    end
  end

  // TRACK

  // Control of an anchor from the claim stage on: the anchor-store read, the head read, the
  // gain issue and the seven gain stages.
  localparam int TRACK = GAIN_DEPTH + 3;

  typedef struct packed {
    logic [4:0] slot;
    logic [4:0] pred_slot;
    logic       claimed;
    logic       takes;
    logic       may_emit;
  } visit_t;

  logic   track_valid [TRACK];
  visit_t track [TRACK];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < TRACK; stage++) begin
        track_valid[stage] <= 1'b0;
      end
    end else begin
      track_valid[0] <= claim_valid_stage;
      for (int stage = 1; stage < TRACK; stage++) begin
        track_valid[stage] <= track_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    track[0] <= {claim_slot, pred_slot, is_claimed, takes, may_emit};
    for (int stage = 1; stage < TRACK; stage++) begin
      track[stage] <= track[stage - 1];
    end
  end

  // HEAD POSITIONS

  // The anchor that claims p leaves its position at entry p for the gain of the link.
  logic        strand_q;
  logic [30:0] ref_q;
  logic [13:0] query_q;
  logic [30:0] head_ref [32];
  logic [13:0] head_query [32];

  always_ff @(posedge clk) begin
    strand_q <= bt_anchor[45];
    ref_q <= bt_anchor[44:14];
    query_q <= bt_anchor[13:0];
  end

  for (genvar slot = 0; slot < 32; slot++) begin : g_head
    logic        head_clk;
    logic [30:0] stored_ref;
    logic [13:0] stored_query;

    sce_clock_gate u_head_gate (
      .clk        (clk),
      .enable     (track_valid[1] && track[1].takes && track[1].pred_slot == 5'(slot)),
      .test_enable(test_mode),
      .gated_clk  (head_clk)
    );

    always_ff @(posedge head_clk) begin
      stored_ref <= ref_q;
      stored_query <= query_q;
    end

    assign head_ref[slot] = stored_ref;
    assign head_query[slot] = stored_query;
  end

  // GAIN

  // The head is the newer anchor of the link. On strand 1 the two q values swap.
  logic        gain_strand;
  logic [30:0] gain_ref;
  logic [13:0] gain_query;
  logic [30:0] gain_head_ref;
  logic [13:0] gain_later;
  logic [13:0] gain_earlier;

  always_ff @(posedge clk) begin
    gain_strand <= strand_q;
    gain_ref <= ref_q;
    gain_query <= query_q;
    gain_head_ref <= head_ref[track[1].slot];
    gain_later <= strand_q ? query_q : head_query[track[1].slot];
    gain_earlier <= strand_q ? head_query[track[1].slot] : query_q;
  end

  // The link's own candidate test passed during chaining, so only the gain is used here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic               link_candidate;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [10:0] link_gain;

  sce_part_gain u_gain (
    .clk          (clk),
    .same_strand  (1'b1),
    .new_ref      (gain_head_ref),
    .old_ref      (gain_ref),
    .query_later  (gain_later),
    .query_earlier(gain_earlier),
    .max_dist     (max_dist),
    .band         (band),
    .k            (k),
    .gap_scale    (gap_scale),
    .candidate    (link_candidate),
    .gain         (link_gain)
  );

  logic        wait_strand [GAIN_DEPTH];
  logic [30:0] wait_ref [GAIN_DEPTH];
  logic [13:0] wait_query [GAIN_DEPTH];

  always_ff @(posedge clk) begin
    wait_strand[0] <= gain_strand;
    wait_ref[0] <= gain_ref;
    wait_query[0] <= gain_query;
    for (int stage = 1; stage < GAIN_DEPTH; stage++) begin
      wait_strand[stage] <= wait_strand[stage - 1];
      wait_ref[stage] <= wait_ref[stage - 1];
      wait_query[stage] <= wait_query[stage - 1];
    end
  end

  // OPEN CHAINS

  logic signed [15:0] chain_score [32];
  logic [10:0]        chain_count [32];
  logic [30:0]        chain_end_ref [32];
  logic [13:0]        chain_end_query [32];

  logic               update_valid;
  logic               update_claimed;
  logic               update_takes;
  logic               update_may_emit;
  logic [4:0]         update_pred_slot;
  logic signed [15:0] update_score;
  logic [10:0]        update_count;
  logic [30:0]        update_end_ref;
  logic [13:0]        update_end_query;
  logic signed [10:0] update_gain;
  logic               update_strand;
  logic [30:0]        update_ref;
  logic [13:0]        update_query;
  logic signed [15:0] next_score;
  logic [10:0]        next_count;
  logic [30:0]        next_end_ref;
  logic [13:0]        next_end_query;
  logic               forward;
  logic               arriving_valid;
  visit_t             arriving;

  assign arriving_valid = track_valid[TRACK - 1];
  assign arriving = track[TRACK - 1];

  // A chain that moved on the previous anchor is still in flight to its new entry.
  assign forward = update_valid && update_takes && update_pred_slot == arriving.slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= arriving_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_claimed <= arriving.claimed;
    update_takes <= arriving.takes;
    update_may_emit <= arriving.may_emit;
    update_pred_slot <= arriving.pred_slot;
    update_gain <= link_gain;
    update_strand <= wait_strand[GAIN_DEPTH - 1];
    update_ref <= wait_ref[GAIN_DEPTH - 1];
    update_query <= wait_query[GAIN_DEPTH - 1];
    if (forward) begin
      update_score <= next_score;
      update_count <= next_count;
      update_end_ref <= next_end_ref;
      update_end_query <= next_end_query;
    end else begin
      update_score <= chain_score[arriving.slot];
      update_count <= chain_count[arriving.slot];
      update_end_ref <= chain_end_ref[arriving.slot];
      update_end_query <= chain_end_query[arriving.slot];
    end
  end

  always_comb begin
    if (update_claimed) begin
      next_score = update_score + {{5{update_gain[10]}}, update_gain};
      next_count = update_count + 11'd1;
      next_end_ref = update_end_ref;
      next_end_query = update_end_query;
    end else begin
      next_score = {11'd0, k};
      next_count = 11'd1;
      next_end_ref = update_ref;
      next_end_query = update_query;
    end
  end

  for (genvar slot = 0; slot < 32; slot++) begin : g_chain
    logic               chain_clk;
    logic signed [15:0] stored_score;
    logic [10:0]        stored_count;
    logic [30:0]        stored_end_ref;
    logic [13:0]        stored_end_query;

    sce_clock_gate u_chain_gate (
      .clk        (clk),
      .enable     (update_valid && update_takes && update_pred_slot == 5'(slot)),
      .test_enable(test_mode),
      .gated_clk  (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      stored_score <= next_score;
      stored_count <= next_count;
      stored_end_ref <= next_end_ref;
      stored_end_query <= next_end_query;
    end

    assign chain_score[slot] = stored_score;
    assign chain_count[slot] = stored_count;
    assign chain_end_ref[slot] = stored_end_ref;
    assign chain_end_query[slot] = stored_end_query;
  end

  // RECORDS

  logic               emit;
  logic               emit_pending;     // the anchor at the record stage could have emitted
  logic signed [15:0] emit_score;
  logic [10:0]        emit_count;
  logic               emit_strand;
  logic [30:0]        emit_head_ref;
  logic [13:0]        emit_head_query;
  logic [30:0]        emit_end_ref;
  logic [13:0]        emit_end_query;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_pending <= 1'b0;
      emit <= 1'b0;
    end else begin
      emit_pending <= update_valid && update_may_emit;
      emit <= update_valid && !update_takes && next_score >= signed'({1'b0, min_score});
    end
  end

  always_ff @(posedge clk) begin
    emit_score <= next_score;
    emit_count <= next_count;
    emit_strand <= update_strand;
    emit_head_ref <= update_ref;
    emit_head_query <= update_query;
    emit_end_ref <= next_end_ref;
    emit_end_query <= next_end_query;
  end

  assign resolve_late = emit_pending;
  assign push = emit || finish;
  assign push_chain = !finish;
  assign push_id = read_id;
  assign push_value = finish ? records : emit_score;
  assign push_count = emit_count;
  assign push_strand = emit_strand;
  assign push_cause = cause;
  assign push_head_ref = emit_head_ref;
  assign push_end_ref = emit_end_ref;
  assign push_head_query = emit_head_query;
  assign push_end_query = emit_end_query;

  // READ CONTROL

  always_comb begin
    pipe_busy = entry_valid || claim_valid_stage || update_valid || emit_pending;
    for (int stage = 0; stage < TRACK; stage++) begin
      pipe_busy = pipe_busy || track_valid[stage];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      reserved <= 4'd0;
    end else begin
      if (go && !active) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
      reserved <= reserved + 4'(issued) - 4'(resolve_early) - 4'(resolve_late);
    end
  end

  always_ff @(posedge clk) begin
    if (go && !active) begin
      visit <= 10'(count - 11'd1);
      remaining <= count;
      records <= 16'd0;
    end else begin
      if (issued) begin
        visit <= visit - 10'd1;
        remaining <= remaining - 11'd1;
      end
      if (emit) begin
        records <= records + 16'd1;
      end
    end
  end

endmodule

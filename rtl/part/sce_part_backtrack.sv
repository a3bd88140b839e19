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
  output logic [13:0] push_head_query,
  output logic        push_end,         // end position of the chain pushed in the cycle before
  output logic [30:0] push_end_ref,
  output logic [13:0] push_end_query
);

  localparam int GAIN_DEPTH = 7;

  // ISSUE

  logic        active;
  logic [9:0]  visit;
  logic [10:0] remaining;
  logic [3:0]  reserved;
  logic [15:0] records;
  logic        want;
  logic        issued;
  logic        claim_room;
  logic        pipe_busy;
  logic        finish;
  logic        fire;
  logic        resolve_early;
  logic        resolve_late;

  assign want = active && remaining != 11'd0 && claim_room;
  assign score_read = want;
  assign score_bank = visit[2:1];
  assign score_row = {score_half, visit[9:3]};
  assign issued = want && score_grant;
  assign finish = active && remaining == 11'd0 && !pipe_busy && queue_room != 4'd0;
  assign done = finish;

  // ENTRY READ

  logic        entry_valid;
  logic [4:0]  entry_index;
  logic [15:0] entry_word;

  assign entry_word = entry_index[0] ? score_data[31:16] : score_data[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= issued;
    end
  end

  always_ff @(posedge clk) begin
    entry_index <= visit[4:0];
  end

  // CLAIM STAGE

  // Score-store data lasts one cycle, so a spare register takes it while the claim stage holds.
  logic        claim_valid;
  logic [4:0]  claim_index;
  logic [15:0] claim_entry;
  logic        spare_valid;
  logic [4:0]  spare_index;
  logic [15:0] spare_entry;
  logic        advance;
  logic [1:0]  held;

  assign advance = !claim_valid || fire;
  assign held = 2'(claim_valid) + 2'(spare_valid) + 2'(entry_valid) - 2'(fire);
  assign claim_room = held < 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      claim_valid <= spare_valid || entry_valid;
      spare_valid <= spare_valid && entry_valid;
    end else begin
      spare_valid <= spare_valid || entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && spare_valid) begin
      claim_index <= spare_index;
      claim_entry <= spare_entry;
    end else if (advance) begin
      claim_index <= entry_index;
      claim_entry <= entry_word;
    end
    if (entry_valid && (spare_valid || !advance)) begin
      spare_index <= entry_index;
      spare_entry <= entry_word;
    end
  end

  // CLAIMS

  // An open chain waits at the anchor it has claimed, modulo 32. A link spans at most 32
  // anchors, so no two open claims share an entry. A link of 32 claims the entry that the
  // current anchor is vacating, which therefore counts as free.
  logic       claimed [32];
  logic       contest_pending;    // a contested claim is not yet resolved
  logic       close_read;         // the anchor-store port reads a closing chain's end
  logic       has_pred;
  logic [4:0] pred_offset;
  logic [4:0] pred_slot;
  logic       pred_taken;
  logic       is_claimed;
  logic       takes;
  logic       contested;
  logic       may_emit;

  assign has_pred = claim_entry[15];
  assign pred_offset = claim_entry[14:10];
  assign pred_slot = claim_index - pred_offset - 5'd1;
  assign is_claimed = claimed[claim_index];
  assign pred_taken = pred_offset != 5'd31 && claimed[pred_slot];
  assign takes = has_pred && !pred_taken;
  assign contested = has_pred && pred_taken;
  assign may_emit = !takes && (contested || is_claimed || {11'd0, k} >= {1'b0, min_score});

  // Nothing behind a contested anchor moves on until its claim is settled, since the
  // predecessor may be next and needs the winning head for its gain.
  assign fire = claim_valid && !contest_pending && !close_read && reserved < queue_room;

  always_ff @(posedge clk) begin
    if (!rst_n || (go && !active)) begin
      for (int slot = 0; slot < 32; slot++) begin
        claimed[slot] <= 1'b0;
      end
    end else if (fire) begin
      claimed[claim_index] <= 1'b0;
      if (has_pred) begin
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
    logic       contested;
    logic       may_emit;
    logic [9:0] anchor;       // anchor-store slot, the end of a chain that opens here
  } visit_t;

  logic   track_valid [TRACK];
  visit_t track [TRACK];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < TRACK; stage++) begin
        track_valid[stage] <= 1'b0;
      end
    end else begin
      track_valid[0] <= fire;
      for (int stage = 1; stage < TRACK; stage++) begin
        track_valid[stage] <= track_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    track[0] <= {claim_index, pred_slot, is_claimed, takes, contested, may_emit, claim_entry[9:0]};
    for (int stage = 1; stage < TRACK; stage++) begin
      track[stage] <= track[stage - 1];
    end
  end

  assign resolve_early = track_valid[0] && !track[0].may_emit;

  // HEAD POSITIONS

  // The anchor that claims p leaves its position at entry p for the gain of the link. The
  // gain needs only the low 16 reference bits, and 17 are kept so that a claimant's full
  // reference can be rebuilt from the contesting anchor.
  logic        strand_q;
  logic [30:0] ref_q;
  logic [13:0] query_q;
  logic [16:0] head_ref [32];
  logic [13:0] head_query [32];
  logic [4:0]  head_read_slot;
  logic        contest_read;
  logic        contest_valid;
  logic        contest_wins;
  logic [4:0]  update_pred_slot;
  logic [30:0] update_ref;
  logic [13:0] update_query;

  always_ff @(posedge clk) begin
    strand_q <= bt_anchor[45];
    ref_q <= bt_anchor[44:14];
    query_q <= bt_anchor[13:0];
  end

  for (genvar slot = 0; slot < 32; slot++) begin : g_head
    logic        head_clk;
    logic [16:0] stored_ref;
    logic [13:0] stored_query;

    sce_clock_gate u_head_gate (
      .clk        (clk),
      .enable     ((track_valid[1] && track[1].takes && track[1].pred_slot == 5'(slot))
                   || (contest_wins && update_pred_slot == 5'(slot))),
      .test_enable(test_mode),
      .gated_clk  (head_clk)
    );

    always_ff @(posedge head_clk) begin
      stored_ref <= contest_valid ? update_ref[16:0] : ref_q[16:0];
      stored_query <= contest_valid ? update_query : query_q;
    end

    assign head_ref[slot] = stored_ref;
    assign head_query[slot] = stored_query;
  end

  // A contested anchor borrows this read port in its update cycle for the claimant's head.
  assign head_read_slot = contest_read ? update_pred_slot : track[1].slot;

  // GAIN

  // The head is the newer anchor of the link. On strand 1 the two q values swap.
  logic        gain_strand;
  logic [30:0] gain_ref;
  logic [13:0] gain_query;
  logic [16:0] gain_head_ref;
  logic [13:0] gain_later;
  logic [13:0] gain_earlier;

  always_ff @(posedge clk) begin
    gain_strand <= strand_q;
    gain_ref <= ref_q;
    gain_query <= query_q;
    gain_head_ref <= head_ref[head_read_slot];
    gain_later <= strand_q ? query_q : head_query[head_read_slot];
    gain_earlier <= strand_q ? head_query[head_read_slot] : query_q;
  end

  // The link's own candidate test passed during chaining, so only the gain is used here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic               link_candidate;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [10:0] link_gain;

  sce_part_gain u_gain (
    .clk          (clk),
    .same_strand  (1'b1),
    .new_ref      ({14'd0, gain_head_ref}),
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

  // A chain keeps its end as an anchor-store slot, and the position is read when it closes.
  logic signed [15:0] chain_score [32];
  logic [10:0]        chain_count [32];
  logic [9:0]         chain_end [32];
  logic [4:0]         chain_read_slot;

  logic               update_valid;
  logic               update_claimed;
  logic               update_takes;
  logic               update_contested;
  logic               update_may_emit;
  logic [9:0]         update_anchor;
  logic signed [15:0] update_score;
  logic [10:0]        update_count;
  logic [9:0]         update_end;
  logic signed [10:0] update_gain;
  logic               update_strand;
  logic signed [15:0] next_score;
  logic [10:0]        next_count;
  logic [9:0]         next_end;
  logic               forward;
  logic               arriving_valid;
  visit_t             arriving;

  assign arriving_valid = track_valid[TRACK - 1];
  assign arriving = track[TRACK - 1];

  // A chain that moved on the previous anchor is still in flight to its new entry.
  assign forward = update_valid && update_takes && update_pred_slot == arriving.slot;
  assign contest_read = update_valid && update_contested;
  assign chain_read_slot = contest_read ? update_pred_slot : arriving.slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      contest_valid <= 1'b0;
    end else begin
      update_valid <= arriving_valid;
      contest_valid <= contest_read;
    end
  end

  // A contested anchor keeps its update registers for one more cycle, in which the scores
  // are compared.
  always_ff @(posedge clk) begin
    if (!contest_read) begin
      update_claimed <= arriving.claimed;
      update_takes <= arriving.takes;
      update_contested <= arriving.contested;
      update_may_emit <= arriving.may_emit;
      update_pred_slot <= arriving.pred_slot;
      update_anchor <= arriving.anchor;
      update_gain <= link_gain;
      update_strand <= wait_strand[GAIN_DEPTH - 1];
      update_ref <= wait_ref[GAIN_DEPTH - 1];
      update_query <= wait_query[GAIN_DEPTH - 1];
      if (forward) begin
        update_score <= next_score;
        update_count <= next_count;
        update_end <= next_end;
      end else begin
        update_score <= chain_score[chain_read_slot];
        update_count <= chain_count[chain_read_slot];
        update_end <= chain_end[chain_read_slot];
      end
    end
  end

  always_comb begin
    if (update_claimed) begin
      next_score = update_score + {{5{update_gain[10]}}, update_gain};
      next_count = update_count + 11'd1;
      next_end = update_end;
    end else begin
      next_score = {11'd0, k};
      next_count = 11'd1;
      next_end = update_anchor;
    end
  end

  // CONTEST

  // Both links reach p within MAX_DIST, below 2^16, so the claimant's head lies within 2^16
  // of the contesting anchor in reference, and its low 17 bits place it.
  logic signed [16:0] head_distance;
  logic [30:0]        claimant_ref;
  logic signed [15:0] contest_score;        // the contesting chain's score with this anchor
  logic signed [15:0] claimant_score;
  logic               claimant_reaches;     // score at least MIN_SCORE
  logic [10:0]        claimant_count;
  logic [9:0]         claimant_end;
  logic [16:0]        claimant_ref_low;
  logic [13:0]        claimant_query;

  always_ff @(posedge clk) begin
    if (contest_read) begin
      contest_score <= next_score;
      claimant_score <= chain_score[chain_read_slot];
      claimant_reaches <= chain_score[chain_read_slot] >= signed'({1'b0, min_score});
      claimant_count <= chain_count[chain_read_slot];
      claimant_end <= chain_end[chain_read_slot];
      claimant_ref_low <= head_ref[head_read_slot];
      claimant_query <= head_query[head_read_slot];
    end
  end

  assign head_distance = claimant_ref_low - update_ref[16:0];
  assign claimant_ref = update_ref + 31'(head_distance);

  assign contest_wins = contest_valid && contest_score > claimant_score;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contest_pending <= 1'b0;
    end else if (fire && contested) begin
      contest_pending <= 1'b1;
    end else if (contest_valid) begin
      contest_pending <= 1'b0;
    end
  end

  for (genvar slot = 0; slot < 32; slot++) begin : g_chain
    logic               chain_clk;
    logic signed [15:0] stored_score;
    logic [10:0]        stored_count;
    logic [9:0]         stored_end;

    sce_clock_gate u_chain_gate (
      .clk        (clk),
      .enable     (((update_valid && update_takes) || contest_wins) && update_pred_slot == 5'(slot)),
      .test_enable(test_mode),
      .gated_clk  (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      stored_score <= next_score;
      stored_count <= next_count;
      stored_end <= next_end;
    end

    assign chain_score[slot] = stored_score;
    assign chain_count[slot] = stored_count;
    assign chain_end[slot] = stored_end;
  end

  // CLOSING

  // On a won contest the claimant closes instead of the current chain.
  logic               closes;
  logic               next_reaches;
  logic signed [15:0] closing_score;
  logic               close_valid;
  logic               emit_pending;     // the anchor at the close stage could have emitted
  logic signed [15:0] close_score;
  logic [10:0]        close_count;
  logic               close_strand;
  logic [30:0]        close_head_ref;
  logic [13:0]        close_head_query;
  logic [9:0]         close_end;

  assign closes = (update_valid && !update_takes && !update_contested) || contest_valid;
  assign next_reaches = next_score >= signed'({1'b0, min_score});
  assign closing_score = contest_wins ? claimant_score : next_score;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_pending <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      emit_pending <= (update_valid && update_may_emit && !update_contested) || contest_valid;
      close_valid <= closes && (contest_wins ? claimant_reaches : next_reaches);
    end
  end

  always_ff @(posedge clk) begin
    close_score <= closing_score;
    close_strand <= update_strand;
    if (contest_wins) begin
      close_count <= claimant_count;
      close_head_ref <= claimant_ref;
      close_head_query <= claimant_query;
      close_end <= claimant_end;
    end else begin
      close_count <= next_count;
      close_head_ref <= update_ref;
      close_head_query <= update_query;
      close_end <= next_end;
    end
  end

  // RECORDS

  // A chain record is pushed with its head, and its end follows from the anchor store in the
  // next cycle.
  assign close_read = close_valid;
  assign resolve_late = emit_pending;
  assign bt_read = fire || close_read;
  assign bt_half = anchor_half;
  assign bt_slot = close_read ? close_end : claim_entry[9:0];
  assign push = close_valid || finish;
  assign push_chain = !finish;
  assign push_id = read_id;
  assign push_value = finish ? records : close_score;
  assign push_count = close_count;
  assign push_strand = close_strand;
  assign push_cause = cause;
  assign push_head_ref = close_head_ref;
  assign push_head_query = close_head_query;
  assign push_end_ref = bt_anchor[44:14];
  assign push_end_query = bt_anchor[13:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_end <= 1'b0;
    end else begin
      push_end <= close_read;
    end
  end

  // READ CONTROL

  always_comb begin
    pipe_busy = entry_valid || claim_valid || spare_valid || update_valid || contest_valid;
    pipe_busy = pipe_busy || emit_pending || close_valid || push_end;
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
      reserved <= reserved + 4'(fire) - 4'(resolve_early) - 4'(resolve_late);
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
      if (close_valid) begin
        records <= records + 16'd1;
      end
    end
  end

endmodule

// Guarantee of the chaining unit to the anchor store, which the store miter assumes.
module backtrack_guarantee (
  input logic         clk,
  input logic         rst_n,
  input logic         seq_valid,
  input logic [63:0]  seq_data,
  input logic         seq_hdr,
  input logic         seq_last,
  input logic         lkq_credit,
  input logic         lkr_valid,
  input logic [3:0]   lkr_tag,
  input logic [2:0]   lkr_count,
  input logic [127:0] lkr_pos,
  input logic         lkr_last,
  input logic [1:0]   lkr_status,
  input logic         chn_credit,
  input logic         scan_en,
  input logic [3:0]   scan_in
);

  logic         seq_credit;
  logic         lkq_valid;
  logic [3:0]   lkq_tag;
  logic [31:0]  lkq_hash;
  logic         chn_valid;
  logic [63:0]  chn_data;
  logic         chn_last;
  logic         sts_idle;
  logic         sts_anchor;
  logic [3:0]   scan_out;

  sce_part u_part (
    .clk, .rst_n, .seq_valid, .seq_data, .seq_hdr, .seq_last, .seq_credit, .lkq_valid, .lkq_tag, .lkq_hash,
    .lkq_credit, .lkr_valid, .lkr_tag, .lkr_count, .lkr_pos, .lkr_last, .lkr_status, .chn_valid, .chn_data,
    .chn_last, .chn_credit, .sts_idle, .sts_anchor, .scan_en, .test_mode(1'b0), .scan_in, .scan_out
  );

  // RESET
  // The partition registers rst_n once more, so its state is reset from the third cycle on.
  logic [1:0] cycle = '0;
  logic       check;
  logic       reset;

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) cycle <= cycle + 2'd1;
  end

  assign check = cycle == 2'd2;
  assign reset = !u_part.reset_n;

  always_comb begin
    assume (!clk);
    if (cycle == 2'd0) assume (!rst_n);
    if (cycle == 2'd1) assert (reset);
    assert (cycle != 2'd3);
  end

  // OPEN LOOKUPS
  // A result beat belongs to a lookup sent on lkq_ and not yet ended by its final beat. The tracker
  // is cleared with the partition's own reset, one cycle after the pin.
  logic [15:0] tag_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_open <= '0;
    end else begin
      for (int tag = 0; tag < 16; tag++) begin
        if (lkq_valid && lkq_tag == 4'(tag)) tag_open[tag] <= 1'b1;
        if (lkr_valid && lkr_last && lkr_tag == 4'(tag)) tag_open[tag] <= 1'b0;
      end
    end
  end

  always_comb begin
    if (lkr_valid) assume (tag_open[lkr_tag]);
  end

  // STATES
  localparam logic [2:0] FRONT_IDLE = 3'd0;
  localparam logic [2:0] SEEDING    = 3'd1;
  localparam logic [2:0] FLUSHING   = 3'd2;
  localparam logic [2:0] SETTLING   = 3'd3;
  localparam logic [2:0] SORTING    = 3'd4;
  localparam logic [2:0] CLOSED     = 3'd5;

  localparam logic [1:0] MERGE_IDLE = 2'd0;
  localparam logic [1:0] LOAD       = 2'd1;
  localparam logic [1:0] MERGE      = 2'd2;

  logic [2:0] store_state;
  logic       front_half;
  logic       merge_half;
  logic [1:0] held;
  logic       run_busy;
  logic [1:0] merge_state;

  assign store_state = u_part.u_store.state;
  assign front_half = u_part.u_store.front_half;
  assign merge_half = u_part.u_store.merge_half;
  assign held = u_part.u_store.held;
  assign run_busy = u_part.u_run.state != 2'd0;
  assign merge_state = u_part.u_merge.state;

  // SEEDING PIPELINE
  // Groups from the intake through the hash stages to the minimizer stages, with their last flags.
  logic [10:0] stage_valid;
  logic [10:0] stage_last;
  logic        intake_busy;
  logic        tail_seen;

  assign stage_valid = {u_part.u_minimizer.stage_valid, u_part.u_hash.stage_valid, u_part.u_intake.group_valid};
  assign stage_last = {u_part.u_minimizer.last4, u_part.u_minimizer.last3, u_part.u_minimizer.last2,
                       u_part.u_minimizer.last1, u_part.u_hash.hashed_last, u_part.u_hash.side_e[12],
                       u_part.u_hash.side_d[12], u_part.u_hash.side_c[12], u_part.u_hash.side_b[12],
                       u_part.u_hash.side_a[12], u_part.u_intake.group_last};
  assign intake_busy = u_part.u_intake.state != 2'd0;
  assign tail_seen = u_part.u_minimizer.tail_seen;

  always_comb begin
    if (check) begin
      for (int stage = 0; stage < 11; stage++) begin
        if (stage_valid[stage] && stage_last[stage]) begin
          assert (!intake_busy && (stage_valid & ((11'd1 << stage) - 11'd1)) == '0);
        end
      end
      if (tail_seen) assert (!intake_busy && stage_valid == '0);
      if (intake_busy || stage_valid != '0) assert (store_state == SEEDING && !tail_seen);
      if (u_part.u_minimizer.queue_count != '0) assert (store_state == SEEDING);
    end
  end

  // LOOKUPS AND RESULT BEATS
  logic [15:0] busy;
  logic        beat_valid;
  logic [3:0]  beat_tag;
  logic        beat_last;

  assign busy = u_part.u_lookup.busy;
  assign beat_valid = u_part.u_anchor.beat_valid;
  assign beat_tag = u_part.u_anchor.beat_tag;
  assign beat_last = u_part.u_anchor.beat_last;

  always_comb begin
    if (check) begin
      assert ((tag_open & ~busy) == '0);
      if (lkq_valid) assert (busy[lkq_tag] && !tag_open[lkq_tag]);
      if (beat_valid) assert (busy[beat_tag]);
      if (beat_valid && beat_last) assert (!tag_open[beat_tag] && !(lkq_valid && lkq_tag == beat_tag));
      if (busy != '0) assert (store_state == SEEDING);
    end
  end

  // ANCHOR COUNTS
  // After seeding the counts hold, so the run former finds no further group.
  logic        read_failed;
  logic [10:0] anchor_count;

  assign read_failed = u_part.u_anchor.overflow || u_part.u_anchor.error;
  assign anchor_count = u_part.u_anchor.anchor_count;

  always_comb begin
    if (check) begin
      assert (anchor_count <= 11'd1024);
      assert (store_state <= CLOSED);
      assert (u_part.u_run.state != 2'd3);
      if (store_state >= SETTLING || store_state == FRONT_IDLE) assert (!u_part.u_anchor.pending_valid);
      if (store_state >= SORTING || store_state == FRONT_IDLE) assert (u_part.u_anchor.write_valid == '0);
      if (run_busy) assert (store_state != FRONT_IDLE && store_state != CLOSED);
      if (store_state == CLOSED || store_state == FRONT_IDLE) begin
        assert (read_failed || anchor_count <= {u_part.u_run.group, 5'd0});
      end
    end
  end

  // READ CONTEXTS
  logic       context_used [2];
  logic       context_open [2];
  logic       context_chained [2];
  logic       context_half [2];
  logic [10:0] context_count [2];
  logic       alloc_pointer;
  logic       window_pointer;
  logic       back_pointer;
  logic [10:0] taken;
  logic [10:0] window_taken [2];
  logic [1:0] open_count;
  logic       active;
  logic       half_free;
  logic       half_free_half;

  for (genvar index = 0; index < 2; index++) begin : g_context
    assign context_used[index] = u_part.u_chain.context_used[index];
    assign context_open[index] = u_part.u_chain.context_open[index];
    assign context_chained[index] = u_part.u_chain.context_chained[index];
    assign context_half[index] = u_part.u_chain.context_half[index];
    assign context_count[index] = u_part.u_chain.context_count[index];
    assign window_taken[index] = window_pointer == 1'(index) ? taken : 11'd0;
  end

  assign alloc_pointer = u_part.u_chain.alloc_pointer;
  assign window_pointer = u_part.u_chain.window_pointer;
  assign back_pointer = u_part.u_chain.back_pointer;
  assign taken = u_part.u_chain.taken;
  assign open_count = 2'(context_open[0]) + 2'(context_open[1]);
  assign active = u_part.u_chain.u_backtrack.active;
  assign half_free = u_part.u_chain.half_free;
  assign half_free_half = u_part.u_chain.half_free_half;

  always_comb begin
    if (check) begin
      assert (!context_used[!back_pointer] || context_used[back_pointer]);
      assert ((alloc_pointer == back_pointer) == (context_used[0] == context_used[1]));
      for (int index = 0; index < 2; index++) begin
        if (context_open[index]) assert (context_used[index] && !context_chained[index]);
      end
      if (open_count == 2'd1) assert (context_open[window_pointer] && window_pointer != alloc_pointer);
      else assert (window_pointer == alloc_pointer);
      if (context_open[back_pointer] && context_used[!back_pointer]) assert (context_open[!back_pointer]);
      if (!context_open[window_pointer]) assert (taken == '0);
      else if (context_count[window_pointer] != '0) assert (taken < context_count[window_pointer]);
      else assert (taken == '0);
      if (active) assert (context_used[back_pointer] && context_chained[back_pointer]);
      if (u_part.u_chain.u_backtrack.pipe_busy) assert (active);
      if (half_free) assert (!active);
      if (u_part.u_chain.scored_valid) assert (u_part.u_chain.phase == 3'd1);
    end
  end

  // LAST TOKENS
  // A token in the last stage is scored in the cycle of phase 0 and stays there until the next
  // boundary, so only there is it still to come.
  logic [4:0] last_valid;
  logic [4:0] last_half;

  always_comb begin
    for (int stage = 0; stage < 3; stage++) begin
      last_valid[stage] = u_part.u_chain.token_valid[stage] && u_part.u_chain.token[stage].last;
      last_half[stage] = u_part.u_chain.token[stage].half;
    end
    last_valid[3] = u_part.u_chain.token_valid[3] && u_part.u_chain.token[3].last && u_part.u_chain.phase == 3'd0;
    last_half[3] = u_part.u_chain.token[3].half;
    last_valid[4] = u_part.u_chain.scored_valid && u_part.u_chain.scored.last;
    last_half[4] = u_part.u_chain.scored.half;
  end

  always_comb begin
    if (check) begin
      for (int stage = 0; stage < 5; stage++) begin
        if (last_valid[stage]) begin
          assert (context_used[last_half[stage]] && !context_open[last_half[stage]]
                  && !context_chained[last_half[stage]]);
          for (int other = 0; other < stage; other++) begin
            assert (!last_valid[other] || last_half[other] != last_half[stage]);
          end
        end
      end
    end
  end

  // MERGE PROGRESS
  // Anchors handed to the window since the merge started, and how many of them wait in its queue.
  logic        handover;
  logic        take;
  logic [1:0]  queue_count;
  logic [10:0] sent;
  logic [1:0]  queued;

  assign handover = u_part.an_valid && u_part.an_ready;
  assign take = u_part.u_chain.take;
  assign queue_count = u_part.u_chain.u_window.queue_count;

  always_ff @(posedge clk) begin
    if (reset || u_part.merge_start) begin
      sent <= '0;
      queued <= '0;
    end else begin
      sent <= sent + 11'(handover);
      queued <= queued + 2'(handover) - 2'(take && queue_count == queued && queued != '0);
    end
  end

  // MERGE HEADS
  logic [10:0] rd_count;
  logic        winner_valid;
  logic [4:0]  winner_run;
  logic [4:0]  winner_index;
  logic        winner_last;
  logic        excluding;
  logic        refill_due;
  logic        fetch;
  logic        update;
  logic        refilled;
  logic [31:0] head_valid;
  logic [4:0]  head_index [32];
  logic [31:0] head_last;
  logic [5:0]  run_size [32];
  logic [5:0]  run_used [32];
  logic [31:0] head_fits;
  logic [31:0] head_marked;

  assign rd_count = u_part.u_merge.rd_count;
  assign winner_valid = u_part.u_merge.winner_valid;
  assign winner_run = u_part.u_merge.winner_run;
  assign winner_index = u_part.u_merge.winner_index;
  assign winner_last = u_part.u_merge.winner_last;
  assign excluding = u_part.u_merge.excluding;
  assign refill_due = u_part.u_merge.refill_due;
  assign fetch = u_part.u_merge.fetch;
  assign update = u_part.u_merge.update;
  assign refilled = excluding && !winner_last && !refill_due && !fetch && !update;

  for (genvar run = 0; run < 32; run++) begin : g_run
    assign head_valid[run] = u_part.u_merge.g_head[run].valid;
    assign head_index[run] = u_part.u_merge.g_head[run].index;
    assign head_last[run] = u_part.u_merge.g_head[run].last;
  end

  function automatic logic last_of(input logic [4:0] run, input logic [4:0] index, input logic [10:0] count);
    return index == 5'd31 || {1'b0, run, index} == count - 11'd1;
  endfunction

  function automatic logic fits(input logic [4:0] run, input logic [4:0] index, input logic [10:0] count);
    return {1'b0, run, index} < count;
  endfunction

  always_comb begin
    for (int run = 0; run < 32; run++) begin
      if (rd_count >= 11'((run + 1) * 32)) run_size[run] = 6'd32;
      else if (rd_count > 11'(run * 32)) run_size[run] = 6'(rd_count - 11'(run * 32));
      else run_size[run] = 6'd0;
      head_marked[run] = excluding && winner_run == 5'(run);
      head_fits[run] = fits(5'(run), head_index[run], rd_count)
                       && head_last[run] == last_of(5'(run), head_index[run], rd_count);
      if (merge_state != MERGE) run_used[run] = 6'd0;
      else if (head_marked[run] && !refilled && head_valid[run]) run_used[run] = 6'(head_index[run]) + 6'd1;
      else if (head_valid[run]) run_used[run] = 6'(head_index[run]);
      else run_used[run] = run_size[run];
    end
  end

  // ANCHORS LEFT
  // Anchors not yet chosen are counted in a tree over the runs, one register a node, so that each
  // step of the induction subtracts along one path. The tree is filled from the run sizes in LOAD.
  logic        chosen;
  logic [4:0]  chosen_run;
  logic [5:0]  left0 [32];
  logic [6:0]  left1 [16];
  logic [7:0]  left2 [8];
  logic [8:0]  left3 [4];
  logic [9:0]  left4 [2];
  logic [10:0] left5;
  logic [6:0]  size1 [16];
  logic [7:0]  size2 [8];
  logic [8:0]  size3 [4];
  logic [9:0]  size4 [2];

  assign chosen = u_part.u_merge.choose && u_part.u_merge.folded.valid;
  assign chosen_run = u_part.u_merge.folded.run;

  function automatic logic [10:0] span(input logic [10:0] count, input int base, input int width);
    if (count >= 11'(base + width)) return 11'(width);
    if (count > 11'(base)) return count - 11'(base);
    return '0;
  endfunction

  always_comb begin
    for (int node = 0; node < 16; node++) size1[node] = 7'(span(rd_count, node * 64, 64));
    for (int node = 0; node < 8; node++) size2[node] = 8'(span(rd_count, node * 128, 128));
    for (int node = 0; node < 4; node++) size3[node] = 9'(span(rd_count, node * 256, 256));
    for (int node = 0; node < 2; node++) size4[node] = 10'(span(rd_count, node * 512, 512));
  end

  always_ff @(posedge clk) begin
    for (int node = 0; node < 32; node++) begin
      if (merge_state == LOAD) left0[node] <= run_size[node];
      else if (chosen && chosen_run == 5'(node)) left0[node] <= left0[node] - 6'd1;
    end
    for (int node = 0; node < 16; node++) begin
      if (merge_state == LOAD) left1[node] <= size1[node];
      else if (chosen && chosen_run[4:1] == 4'(node)) left1[node] <= left1[node] - 7'd1;
    end
    for (int node = 0; node < 8; node++) begin
      if (merge_state == LOAD) left2[node] <= size2[node];
      else if (chosen && chosen_run[4:2] == 3'(node)) left2[node] <= left2[node] - 8'd1;
    end
    for (int node = 0; node < 4; node++) begin
      if (merge_state == LOAD) left3[node] <= size3[node];
      else if (chosen && chosen_run[4:3] == 2'(node)) left3[node] <= left3[node] - 9'd1;
    end
    for (int node = 0; node < 2; node++) begin
      if (merge_state == LOAD) left4[node] <= size4[node];
      else if (chosen && chosen_run[4] == 1'(node)) left4[node] <= left4[node] - 10'd1;
    end
    if (merge_state == LOAD) left5 <= rd_count;
    else if (chosen) left5 <= left5 - 11'd1;
  end

  always_comb begin
    if (check && merge_state == LOAD) begin
      for (int node = 0; node < 16; node++) assert (size1[node] == 7'(run_size[2 * node]) + 7'(run_size[2 * node + 1]));
      for (int node = 0; node < 8; node++) assert (size2[node] == 8'(size1[2 * node]) + 8'(size1[2 * node + 1]));
      for (int node = 0; node < 4; node++) assert (size3[node] == 9'(size2[2 * node]) + 9'(size2[2 * node + 1]));
      for (int node = 0; node < 2; node++) assert (size4[node] == 10'(size3[2 * node]) + 10'(size3[2 * node + 1]));
      assert (rd_count == 11'(size4[0]) + 11'(size4[1]));
    end
    if (check && merge_state == MERGE) begin
      assert (sent + 11'(winner_valid) + left5 == rd_count && left5 <= rd_count);
      for (int run = 0; run < 32; run++) begin
        assert (run_used[run] <= run_size[run] && left0[run] + run_used[run] == run_size[run]);
        if (head_valid[run] && !head_marked[run]) assert (6'(head_index[run]) < run_size[run]);
      end
      if (excluding && head_valid[winner_run] && !refilled) assert (head_index[winner_run] == winner_index);
      if (excluding && !winner_last) assert (head_valid[winner_run]);
      if (excluding && winner_last) assert (run_size[winner_run] == 6'(winner_index) + 6'd1);
      if (excluding && !winner_last) assert (6'(winner_index) + 6'd1 < run_size[winner_run]);
      if (u_part.u_merge.choose && excluding) assert (refilled || (winner_last && !head_valid[winner_run]));
      if (chosen) begin
        assert (head_valid[chosen_run] && head_index[chosen_run] == u_part.u_merge.folded.index
                && (!head_marked[chosen_run] || refilled));
      end
      for (int node = 0; node < 16; node++) assert (left1[node] == 7'(left0[2 * node]) + 7'(left0[2 * node + 1]));
      for (int node = 0; node < 8; node++) assert (left2[node] == 8'(left1[2 * node]) + 8'(left1[2 * node + 1]));
      for (int node = 0; node < 4; node++) assert (left3[node] == 9'(left2[2 * node]) + 9'(left2[2 * node + 1]));
      for (int node = 0; node < 2; node++) assert (left4[node] == 10'(left3[2 * node]) + 10'(left3[2 * node + 1]));
      assert (left5 == 11'(left4[0]) + 11'(left4[1]));
    end
  end

  always_comb begin
    if (check) begin
      assert (merge_state != 2'd3);
      if (u_part.u_merge.rd_valid) assert (merge_state == LOAD);
      if (merge_state != MERGE_IDLE) assert (rd_count <= 11'd1024 && merge_half == u_part.u_merge.rd_half);
      if (merge_state != MERGE) assert (!winner_valid && !refill_due && !fetch);
      if (merge_state == LOAD) assert (!excluding);
      if (u_part.u_merge.load_pending) assert (merge_state == LOAD);
      if (merge_state == LOAD) begin
        assert (sent == '0 && queued == '0);
        assert (u_part.u_merge.load_run <= u_part.u_merge.runs);
        for (int run = 0; run < 32; run++) begin
          if (6'(run) >= u_part.u_merge.load_run) assert (!head_valid[run]);
          else if ((u_part.u_merge.load_pending && u_part.u_merge.load_pending_run == 5'(run))
                   || (update && u_part.u_merge.update_run == 5'(run))) assert (!head_valid[run]);
          else assert (head_valid[run] && head_index[run] == '0 && head_fits[run]);
        end
        if (u_part.u_merge.load_pending) begin
          assert (6'(u_part.u_merge.load_pending_run) == u_part.u_merge.load_run - 6'd1);
        end
        if (update) begin
          assert (6'(u_part.u_merge.update_run) == u_part.u_merge.load_run - 6'd1 - 6'(u_part.u_merge.load_pending));
          assert (u_part.u_merge.update_index == '0
                  && u_part.u_merge.update_last == last_of(u_part.u_merge.update_run, 5'd0, rd_count));
        end
      end
      if (merge_state == MERGE) begin
        for (int run = 0; run < 32; run++) begin
          if (head_valid[run] && !head_marked[run]) assert (head_fits[run]);
        end
        if (!excluding) assert (!winner_valid && !refill_due && !fetch && !update && sent == '0);
        if (excluding) begin
          assert (fits(winner_run, winner_index, rd_count)
                  && winner_last == last_of(winner_run, winner_index, rd_count));
        end
        if (excluding && winner_last && u_part.u_merge.scan_select != 7'd1) assert (!head_valid[winner_run]);
        if (excluding && u_part.u_merge.scan_select == 7'd1) assert (refill_due == !winner_last && !fetch && !update);
        if (refill_due) assert (excluding && !winner_last && !fetch && !update);
        if (fetch) assert (excluding && !winner_last && !update);
        if (update) begin
          assert (excluding && !winner_last && u_part.u_merge.update_run == winner_run
                  && u_part.u_merge.update_index == winner_index + 5'd1
                  && u_part.u_merge.update_last == last_of(winner_run, winner_index + 5'd1, rd_count));
        end
        if (refilled) begin
          assert (head_valid[winner_run] && head_index[winner_run] == winner_index + 5'd1
                  && head_fits[winner_run]);
        end
      end
    end
  end

  // SCAN
  // A head that the scan has passed is held in the pairs or in the best head, and every held head
  // is a valid head as it stands.
  typedef struct packed {
    logic        valid;
    logic [45:0] key;
    logic [4:0]  run;
    logic [4:0]  index;
    logic        last;
  } head_t;

  head_t      held_head [4];
  logic [6:0] scan_select;
  logic       scan_tail;
  logic       scan_done;
  logic [2:0] pair_group;
  logic       pairs_held;
  logic [3:0] best_groups;

  assign held_head[0] = u_part.u_merge.pair[0];
  assign held_head[1] = u_part.u_merge.pair[1];
  assign held_head[2] = u_part.u_merge.pair[2];
  assign held_head[3] = u_part.u_merge.best;
  assign scan_select = u_part.u_merge.scan_select;
  assign scan_tail = u_part.u_merge.scan_tail;
  assign scan_done = u_part.u_merge.scan_done;

  always_comb begin
    pair_group = 3'd6;
    pairs_held = scan_tail;
    best_groups = scan_done ? 4'd7 : 4'd6;
    for (int group = 1; group < 7; group++) begin
      if (scan_select[group]) begin
        pair_group = 3'(group - 1);
        pairs_held = 1'b1;
        best_groups = 4'(group - 1);
      end
    end
    if (scan_select[0]) begin
      pairs_held = 1'b0;
      best_groups = 4'd0;
    end
  end

  always_comb begin
    if (check) begin
      if (merge_state == MERGE) begin
        assert ((scan_select & (scan_select - 7'd1)) == '0 && !(scan_tail && scan_done));
        if (scan_select != '0) assert (!scan_tail && !scan_done);
        else assert (scan_tail || scan_done);
        if (scan_select == 7'd1) assert (!held_head[0].valid && !held_head[1].valid && !held_head[2].valid
                                         && !held_head[3].valid);
        for (int place = 0; place < 4; place++) begin
          if (held_head[place].valid) begin
            assert (head_valid[held_head[place].run] && head_index[held_head[place].run] == held_head[place].index
                    && head_last[held_head[place].run] == held_head[place].last);
            if (head_marked[held_head[place].run]) assert (refilled);
          end
        end
        for (int run = 0; run < 32; run++) begin
          if (head_valid[run] && !head_marked[run]) begin
            if (run / 5 < best_groups) assert (held_head[3].valid);
            if (pairs_held && run / 5 == pair_group) assert (held_head[(run % 5) / 2].valid);
          end
        end
        if (refilled && scan_select != 7'd1) assert (held_head[2].valid || held_head[3].valid);
      end
    end
  end

  // WINDOW QUEUE
  // While the merge has anchors left, its read is open in the context allocated last, and the
  // window queue holds its handed anchors behind the rest of the older read.
  logic       live;
  logic       merge_context;
  logic [2:0] older;

  assign live = merge_state != MERGE_IDLE && !u_part.u_merge.rd_valid && sent < rd_count;
  assign merge_context = !alloc_pointer;

  always_comb begin
    older = '0;
    for (int index = 0; index < 2; index++) begin
      if (context_open[index] && !(live && merge_context == 1'(index))) begin
        older = older + 3'(context_count[index] - window_taken[index]);
      end
    end
  end

  always_comb begin
    if (check) begin
      if (merge_state == LOAD && !u_part.u_merge.rd_valid) assert (context_used[merge_context]
                                                                  && context_count[merge_context] == rd_count);
      assert (queue_count != 2'd3);
      assert (3'(queue_count) == 3'(live ? queued : 2'd0) + older);
      for (int index = 0; index < 2; index++) begin
        if (context_open[index] && !(live && merge_context == 1'(index))) begin
          assert (context_count[index] - window_taken[index] <= 11'd2);
        end
      end
      if (live) begin
        assert (context_used[merge_context] && context_open[merge_context]
                && context_count[merge_context] == rd_count && context_half[merge_context] == u_part.u_merge.rd_half
                && 11'(queued) + window_taken[merge_context] == sent);
      end
    end
  end

  // HALVES
  // Each half has at most one owner: the read being collected, the merge's read before the chaining
  // unit takes it, a read context, or the half being freed. An owned half is held.
  logic [2:0] owners [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      owners[half] = 3'(store_state != FRONT_IDLE && front_half == 1'(half))
                   + 3'(u_part.u_merge.rd_valid && u_part.u_merge.rd_half == 1'(half))
                   + 3'(context_used[0] && context_half[0] == 1'(half))
                   + 3'(context_used[1] && context_half[1] == 1'(half))
                   + 3'(half_free && half_free_half == 1'(half));
    end
  end

  always_comb begin
    if (check) begin
      for (int half = 0; half < 2; half++) begin
        assert (owners[half] <= 3'd1);
        if (owners[half] != '0) assert (held[half]);
      end
    end
  end

  // GUARANTEE TO THE ANCHOR STORE
  // The store miter assumes these two lines.
  always_comb begin
    if (check && u_part.bt_read) begin
      assert (!run_busy || front_half != u_part.bt_half);
      assert (!u_part.merge_valid || merge_half != u_part.bt_half);
    end
  end

endmodule

// Predecessor selection: score window, candidate preparation and the newest-first scan.
module sce_part_select (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               run,
  input  logic [2:0]         phase,
  input  logic               prep_valid,
  input  logic [4:0]         prep_k,
  input  logic               final_valid,
  input  logic [4:0]         final_k,
  input  logic [5:0]         final_max_skip,
  input  logic               candidate [32],
  input  logic signed [10:0] gain [32],
  output logic               has_pred,
  output logic [4:0]         offset
);

  // Candidate t of an anchor is the anchor t + 1 places before it. The anchor in preparation
  // is one ahead of the anchor in the scan, so its candidate t is entry t - 1 of the score
  // window. Both run in cycles 0 to 3 of the slot.

  // STEP CLOCKS

  logic step_clk [4];
  logic window_clk;

  for (genvar step = 0; step < 4; step++) begin : g_step
    sce_clock_gate u_step_gate (
      .clk        (clk),
      .enable     (run && phase == 3'(step)),
      .test_enable(test_mode),
      .gated_clk  (step_clk[step])
    );
  end

  sce_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (run && phase == 3'd3 && final_valid),
    .test_enable(test_mode),
    .gated_clk  (window_clk)
  );

  // SCORE WINDOW

  logic [14:0] score_window [31];
  logic        pred_window [31];
  logic [4:0]  offset_window [31];

  assign has_pred = pred_window[0];
  assign offset = offset_window[0];

  // PREPARE 0: SUMS AND MARKS

  logic signed [15:0] older_sum [1:31];
  logic               marked_before [2:31];

  always_comb begin
    for (int t = 1; t < 32; t++) begin
      older_sum[t] = {1'b0, score_window[t - 1]} + {{5{gain[t][10]}}, gain[t]};
    end
    for (int t = 2; t < 32; t++) begin
      marked_before[t] = 1'b0;
      for (int newer = 1; newer < t; newer++) begin
        if (candidate[newer] && pred_window[newer - 1] && offset_window[newer - 1] == 5'(t - newer - 1)) begin
          marked_before[t] = 1'b1;
        end
      end
    end
  end

  logic signed [15:0] prep_sum [1:31];
  logic               prep_candidate [32];
  logic signed [10:0] prep_gain0;
  logic               prep_marked [2:31];

  always_ff @(posedge step_clk[0]) begin
    prep_gain0 <= gain[0];
    for (int t = 0; t < 32; t++) begin
      prep_candidate[t] <= candidate[t] && prep_valid;
    end
    for (int t = 1; t < 32; t++) begin
      prep_sum[t] <= older_sum[t];
    end
    for (int t = 2; t < 32; t++) begin
      prep_marked[t] <= marked_before[t];
    end
  end

  // PREPARE 1: LEADS WITHIN BLOCKS OF EIGHT

  // A lead beats every older candidate scanned before it, so only a lead can take the
  // predecessor. The last lead of a block holds the block's maximum.
  logic               lead [1:31];
  logic               block_top [1:24];
  logic               block_valid [3];
  logic signed [15:0] block_max [3];

  always_comb begin
    for (int t = 1; t < 32; t++) begin
      lead[t] = prep_candidate[t];
      for (int earlier = ((t - 1) / 8) * 8 + 1; earlier < t; earlier++) begin
        if (prep_candidate[earlier] && !(prep_sum[t] > prep_sum[earlier])) begin
          lead[t] = 1'b0;
        end
      end
    end
    for (int t = 1; t < 25; t++) begin
      block_top[t] = lead[t];
      for (int later = t + 1; later <= ((t - 1) / 8) * 8 + 8; later++) begin
        if (lead[later]) begin
          block_top[t] = 1'b0;
        end
      end
    end
    for (int block = 0; block < 3; block++) begin
      block_valid[block] = 1'b0;
      block_max[block] = 16'sd0;
      for (int t = block * 8 + 1; t <= block * 8 + 8; t++) begin
        block_valid[block] = block_valid[block] | prep_candidate[t];
        block_max[block] = block_max[block] | (block_top[t] ? prep_sum[t] : 16'sd0);
      end
    end
  end

  logic signed [15:0] prep_relative [1:31];   // sum less the newest candidate's gain
  logic               prep_above_k [1:31];
  logic               prep_lead [1:31];
  logic               prep_block_valid [3];
  logic signed [15:0] prep_block_max [3];

  always_ff @(posedge step_clk[1]) begin
    for (int t = 1; t < 32; t++) begin
      prep_relative[t] <= prep_sum[t] - {{5{prep_gain0[10]}}, prep_gain0};
      prep_above_k[t] <= prep_sum[t] > signed'({11'd0, prep_k});
      prep_lead[t] <= lead[t];
    end
    for (int block = 0; block < 3; block++) begin
      prep_block_valid[block] <= block_valid[block];
      prep_block_max[block] <= block_max[block];
    end
  end

  // PREPARE 2: MAXIMUM OF THE BLOCKS AHEAD

  logic               ahead_valid [1:3];
  logic signed [15:0] ahead_max [1:3];
  logic               second_over_first;
  logic               third_over_first;
  logic               third_over_second;

  assign second_over_first = prep_block_max[1] > prep_block_max[0];
  assign third_over_first = prep_block_max[2] > prep_block_max[0];
  assign third_over_second = prep_block_max[2] > prep_block_max[1];

  always_comb begin
    ahead_valid[1] = prep_block_valid[0];
    ahead_max[1] = prep_block_max[0];
    ahead_valid[2] = prep_block_valid[0] || prep_block_valid[1];
    if (prep_block_valid[1] && (!prep_block_valid[0] || second_over_first)) begin
      ahead_max[2] = prep_block_max[1];
    end else begin
      ahead_max[2] = prep_block_max[0];
    end
    ahead_valid[3] = ahead_valid[2] || prep_block_valid[2];
    if (prep_block_valid[2] && (!prep_block_valid[0] || third_over_first) && (!prep_block_valid[1] || third_over_second)) begin
      ahead_max[3] = prep_block_max[2];
    end else begin
      ahead_max[3] = ahead_max[2];
    end
  end

  logic               prep_ahead_valid [1:3];
  logic signed [15:0] prep_ahead_max [1:3];

  always_ff @(posedge step_clk[2]) begin
    for (int block = 1; block < 4; block++) begin
      prep_ahead_valid[block] <= ahead_valid[block];
      prep_ahead_max[block] <= ahead_max[block];
    end
  end

  // PREPARE 3: PREFIX MAXIMA

  logic prep_prefix_max [1:31];

  always_ff @(posedge step_clk[3]) begin
    for (int t = 1; t < 9; t++) begin
      prep_prefix_max[t] <= prep_lead[t];
    end
    for (int t = 9; t < 32; t++) begin
      prep_prefix_max[t] <= prep_lead[t] && (!prep_ahead_valid[(t - 1) / 8] || prep_sum[t] > prep_ahead_max[(t - 1) / 8]);
    end
  end

  // SCAN 0: NEWEST CANDIDATE AND UPDATES

  // A candidate beats the newest one when its sum less the newest gain exceeds f(i - 1), which
  // keeps the addition of f(i - 1) off the path of the 31 comparisons.
  logic [14:0]        previous_score;
  logic signed [15:0] newest_sum;
  logic               newest_wins;
  logic               update [1:31];
  logic               skip [1:31];
  logic               marked [1:31];
  logic               beats_newest [1:31];

  assign previous_score = score_window[0];
  assign newest_sum = {1'b0, previous_score} + {{5{prep_gain0[10]}}, prep_gain0};
  assign newest_wins = prep_candidate[0] && newest_sum > signed'({11'd0, final_k});

  always_comb begin
    for (int t = 1; t < 32; t++) begin
      beats_newest[t] = prep_above_k[t] && (!prep_candidate[0] || prep_relative[t] > signed'({1'b0, previous_score}));
      update[t] = prep_prefix_max[t] && beats_newest[t];
      marked[t] = prep_candidate[0] && pred_window[0] && offset_window[0] == 5'(t - 1);
      if (t > 1) begin
        marked[t] = marked[t] || prep_marked[t];
      end
      skip[t] = prep_candidate[t] && marked[t] && !update[t];
    end
  end

  function automatic logic signed [2:0] step_rise(input logic is_update, input logic is_skip);
    if (is_update) begin
      return -3'sd1;
    end
    return is_skip ? 3'sd1 : 3'sd0;
  endfunction

  logic               final_update [1:31];
  logic signed [2:0]  final_pair_rise [1:31];   // first doubling level of the skip counter
  logic               final_pair_floor [1:31];
  logic signed [15:0] final_sum [1:31];
  logic [14:0]        final_newest_sum;   // positive whenever it is used
  logic               final_newest_wins;

  always_ff @(posedge step_clk[0]) begin
    final_newest_sum <= newest_sum[14:0];
    final_newest_wins <= newest_wins;
    for (int t = 1; t < 32; t++) begin
      final_update[t] <= update[t];
      final_pair_floor[t] <= t > 1 && skip[t];
      if (t > 1) begin
        final_pair_rise[t] <= step_rise(update[t - 1], skip[t - 1]) + step_rise(update[t], skip[t]);
      end else begin
        final_pair_rise[t] <= step_rise(update[t], skip[t]);
      end
      final_sum[t] <= prep_sum[t];
    end
  end

  // SCAN 1 AND 2: SKIP COUNTER

  // Each candidate maps the skip count x to max(x + a, b): (-1, 0) for an update, (+1, 0) for a
  // marked candidate and (0, 0) otherwise. Two maps compose to (a1 + a2, max(b1 + a2, b2)),
  // so the count after candidate t is max(a, b) of the prefix, found in five doubling levels.
  // The first level is formed in cycle 0 and three more in cycle 1. The last level only feeds
  // the break test, which compares its three terms with MAX_SKIP instead of their maximum.
  logic signed [6:0] low_rise [1:31];
  logic [5:0]        low_floor [1:31];

  always_comb begin
    for (int t = 1; t < 32; t++) begin
      low_rise[t] = 7'(final_pair_rise[t]);
      low_floor[t] = {5'd0, final_pair_floor[t]};
    end
    for (int level = 1; level < 4; level++) begin
      for (int t = 31; t > (1 << level); t--) begin
        if (signed'({2'b00, low_floor[t - (1 << level)]}) + 8'(low_rise[t]) > signed'({2'b00, low_floor[t]})) begin
          low_floor[t] = low_floor[t - (1 << level)] + 6'(low_rise[t]);
        end
        low_rise[t] = low_rise[t - (1 << level)] + low_rise[t];
      end
    end
  end

  logic signed [6:0] partial_rise [1:31];
  logic [5:0]        partial_floor [1:31];

  always_ff @(posedge step_clk[1]) begin
    for (int t = 1; t < 32; t++) begin
      partial_rise[t] <= low_rise[t];
      partial_floor[t] <= low_floor[t];
    end
  end

  logic signed [7:0] skip_limit;
  logic              over [1:31];

  assign skip_limit = signed'({2'b00, final_max_skip});

  always_comb begin
    for (int t = 1; t < 17; t++) begin
      over[t] = 8'(partial_rise[t]) > skip_limit || partial_floor[t] > final_max_skip;
    end
    for (int t = 17; t < 32; t++) begin
      over[t] = 8'(partial_rise[t - 16]) + 8'(partial_rise[t]) > skip_limit;
      over[t] = over[t] || signed'({2'b00, partial_floor[t - 16]}) + 8'(partial_rise[t]) > skip_limit;
      over[t] = over[t] || partial_floor[t] > final_max_skip;
    end
  end

  logic final_break [1:31];

  always_ff @(posedge step_clk[2]) begin
    for (int t = 1; t < 32; t++) begin
      final_break[t] <= over[t];
    end
  end

  // SCAN 3: SELECTION

  // The predecessor is the last update before the first break. Both searches double their
  // reach at each level, which keeps them to five levels of OR.
  logic [31:1] break_before;
  logic [31:1] usable;
  logic [31:1] usable_after;
  logic [31:1] picked;
  logic        found;
  logic [14:0] chosen_sum;
  logic [4:0]  chosen_offset;
  logic [14:0] next_score;

  always_comb begin
    break_before[1] = 1'b0;
    for (int t = 2; t < 32; t++) begin
      break_before[t] = final_break[t - 1];
    end
    for (int level = 0; level < 5; level++) begin
      for (int t = 31; t > (1 << level); t--) begin
        break_before[t] = break_before[t] || break_before[t - (1 << level)];
      end
    end
    for (int t = 1; t < 32; t++) begin
      usable[t] = final_update[t] && !break_before[t];
    end
    usable_after[31] = 1'b0;
    for (int t = 1; t < 31; t++) begin
      usable_after[t] = usable[t + 1];
    end
    for (int level = 0; level < 5; level++) begin
      for (int t = 1; t + (1 << level) < 32; t++) begin
        usable_after[t] = usable_after[t] || usable_after[t + (1 << level)];
      end
    end
    picked = usable & ~usable_after;
    found = |usable;
  end

  always_comb begin
    for (int b = 0; b < 15; b++) begin
      logic [31:1] column;
      for (int t = 1; t < 32; t++) begin
        column[t] = picked[t] && final_sum[t][b];
      end
      chosen_sum[b] = |column;
    end
    for (int b = 0; b < 5; b++) begin
      logic [31:1] column;
      for (int t = 1; t < 32; t++) begin
        column[t] = picked[t] && (t >> b) % 2 == 1;
      end
      chosen_offset[b] = |column;
    end
    if (found) begin
      next_score = chosen_sum;
    end else if (final_newest_wins) begin
      next_score = final_newest_sum;
    end else begin
      next_score = {10'd0, final_k};
    end
  end

  always_ff @(posedge window_clk) begin
    score_window[0] <= next_score;
    pred_window[0] <= found || final_newest_wins;
    offset_window[0] <= chosen_offset;
    for (int age = 1; age < 31; age++) begin
      score_window[age] <= score_window[age - 1];
      pred_window[age] <= pred_window[age - 1];
      offset_window[age] <= offset_window[age - 1];
    end
  end

endmodule

// Back half of the partition: chaining, score store, backtracking and record output.
module sce_part_chain #(
  parameter int LANES = 8           // 4 or 8, 16 leaves too few cycles for the scan
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [31:0] rd_id,
  input  logic [14:0] rd_length,
  input  logic [4:0]  rd_k,
  input  logic [15:0] rd_max_dist,
  input  logic [9:0]  rd_band,
  input  logic [5:0]  rd_max_skip,
  input  logic [7:0]  rd_gap_scale,
  input  logic [14:0] rd_min_score,
  input  logic [10:0] rd_count,
  input  logic [1:0]  rd_cause,
  input  logic        rd_half,
  input  logic        an_valid,
  output logic        an_ready,
  input  logic [45:0] an_anchor,
  input  logic [9:0]  an_slot,
  output logic        bt_read,
  output logic        bt_half,
  output logic [9:0]  bt_slot,
  input  logic [45:0] bt_anchor,
  output logic        half_free,
  output logic        half_free_half,
  output logic        chn_valid,
  output logic [63:0] chn_data,
  output logic        chn_last,
  input  logic        chn_credit,
  output logic        sts_anchor,
  output logic        busy
);

  localparam int SLOT = 32 / LANES;
  localparam int AHEAD = 1 + 8 / SLOT;   // slots from lane issue to the start of the scan
  localparam int STAGES = AHEAD + 2;

  // Strand 1 query coordinates enter the gains only as differences, where L + k - 2 cancels.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] unused_length;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_length = rd_length;

  // PIPELINE STATE

  typedef struct packed {
    logic       half;         // read context, also the score-store half
    logic       last;
    logic [9:0] index;
    logic [9:0] slot;
  } token_t;

  logic        token_valid [STAGES];
  token_t      token [STAGES];    // lanes, then AHEAD slots to the scan, which ends in cycle 0
  logic        scored_valid;      // the select has just produced f and p of this anchor
  token_t      scored;
  logic [2:0]  phase;
  logic [10:0] taken;
  logic        need_anchor;
  logic        mid_read;
  logic        empty_read;
  logic        intake_valid;
  logic [9:0]  intake_slot;
  logic        boundary;
  logic        pipe_busy;
  logic        run;
  logic        take;
  logic        last_taken;
  logic        chain_end;

  // READ CONTEXTS

  // Reads take the two contexts in turn, and context c also names half c of the score store.
  logic        context_used [2];
  logic        context_open [2];      // anchors still to enter the window
  logic        context_chained [2];
  logic [31:0] context_id [2];
  logic [4:0]  context_k [2];
  logic [15:0] context_max_dist [2];
  logic [9:0]  context_band [2];
  logic [5:0]  context_max_skip [2];
  logic [7:0]  context_gap_scale [2];
  logic [14:0] context_min_score [2];
  logic [10:0] context_count [2];
  logic [1:0]  context_cause [2];
  logic        context_half [2];
  logic        alloc_pointer;
  logic        window_pointer;
  logic        back_pointer;
  logic        accept;
  logic        window_done;
  logic        back_done;

  assign rd_ready = !context_used[alloc_pointer];
  assign accept = rd_valid && rd_ready;

  typedef struct packed {
    logic [31:0] id;
    logic [4:0]  k;
    logic [15:0] max_dist;
    logic [9:0]  band;
    logic [5:0]  max_skip;
    logic [7:0]  gap_scale;
    logic [14:0] min_score;
    logic [10:0] count;
    logic [1:0]  cause;
    logic        half;
  } descriptor_t;

  for (genvar index = 0; index < 2; index++) begin : g_context
    logic        context_clk;
    descriptor_t descriptor;

    sce_clock_gate u_context_gate (
      .clk        (clk),
      .enable     (accept && alloc_pointer == 1'(index)),
      .test_enable(test_mode),
      .gated_clk  (context_clk)
    );

    always_ff @(posedge context_clk) begin
      descriptor <= {rd_id, rd_k, rd_max_dist, rd_band, rd_max_skip, rd_gap_scale, rd_min_score, rd_count, rd_cause, rd_half};
    end

    assign context_id[index] = descriptor.id;
    assign context_k[index] = descriptor.k;
    assign context_max_dist[index] = descriptor.max_dist;
    assign context_band[index] = descriptor.band;
    assign context_max_skip[index] = descriptor.max_skip;
    assign context_gap_scale[index] = descriptor.gap_scale;
    assign context_min_score[index] = descriptor.min_score;
    assign context_count[index] = descriptor.count;
    assign context_cause[index] = descriptor.cause;
    assign context_half[index] = descriptor.half;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        context_used[index] <= 1'b0;
        context_open[index] <= 1'b0;
        context_chained[index] <= 1'b0;
      end else begin
        if (accept && alloc_pointer == 1'(index)) begin
          context_used[index] <= 1'b1;
          context_open[index] <= 1'b1;
          context_chained[index] <= 1'b0;
        end else begin
          if (back_done && back_pointer == 1'(index)) begin
            context_used[index] <= 1'b0;
          end
          if (window_done && window_pointer == 1'(index)) begin
            context_open[index] <= 1'b0;
          end
          if (chain_end && scored.half == 1'(index)) begin
            context_chained[index] <= 1'b1;
          end
          if (empty_read && window_pointer == 1'(index)) begin
            context_chained[index] <= 1'b1;
          end
        end
      end
    end
  end

  // SLOT CONTROL

  assign need_anchor = context_open[window_pointer] && context_count[window_pointer] != 11'd0;
  assign empty_read = context_open[window_pointer] && context_count[window_pointer] == 11'd0;
  assign mid_read = need_anchor && taken != 11'd0;
  assign boundary = phase == 3'(SLOT - 1);
  assign last_taken = taken + 11'd1 == context_count[window_pointer];
  assign window_done = (take && last_taken) || empty_read;

  always_comb begin
    pipe_busy = 1'b0;
    for (int stage = 0; stage < STAGES; stage++) begin
      pipe_busy = pipe_busy || token_valid[stage];
    end
  end

  // Within a read the pipeline waits for the next anchor. Between reads it moves on with a
  // bubble, which is harmless because the window drops older anchors at a new read.
  always_comb begin
    run = 1'b1;
    if (boundary) begin
      if (mid_read) begin
        run = intake_valid;
      end else begin
        run = (need_anchor && intake_valid) || pipe_busy;
      end
    end
  end

  assign take = boundary && run && need_anchor && intake_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'(SLOT - 1);
      taken <= 11'd0;
      alloc_pointer <= 1'b0;
      window_pointer <= 1'b0;
      back_pointer <= 1'b0;
      for (int stage = 0; stage < STAGES; stage++) begin
        token_valid[stage] <= 1'b0;
      end
      scored_valid <= 1'b0;
    end else begin
      if (run) begin
        phase <= boundary ? 3'd0 : phase + 3'd1;
      end
      if (accept) begin
        alloc_pointer <= !alloc_pointer;
      end
      if (window_done) begin
        window_pointer <= !window_pointer;
      end
      if (back_done) begin
        back_pointer <= !back_pointer;
      end
      if (take) begin
        taken <= last_taken ? 11'd0 : taken + 11'd1;
      end
      if (boundary && run) begin
        token_valid[0] <= take;
        for (int stage = 1; stage < STAGES; stage++) begin
          token_valid[stage] <= token_valid[stage - 1];
        end
      end
      scored_valid <= run && phase == 3'd0 && token_valid[STAGES - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      token[0] <= {window_pointer, last_taken, taken[9:0], intake_slot};
    end
    if (boundary && run) begin
      for (int stage = 1; stage < STAGES; stage++) begin
        token[stage] <= token[stage - 1];
      end
    end
    if (run && phase == 3'd0) begin
      scored <= token[STAGES - 1];
    end
  end

  assign sts_anchor = scored_valid;
  assign chain_end = scored_valid && scored.last;

  // WINDOW

  logic        current_strand;
  logic [30:0] current_ref;
  logic [13:0] current_query;
  logic        older_valid [32];
  logic        older_strand [32];
  logic [30:0] older_ref [32];
  logic [13:0] older_query [32];

  sce_part_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .an_valid      (an_valid),
    .an_ready      (an_ready),
    .an_anchor     (an_anchor),
    .an_slot       (an_slot),
    .intake_valid  (intake_valid),
    .intake_slot   (intake_slot),
    .take          (take),
    .new_read      (taken == 11'd0),
    .current_strand(current_strand),
    .current_ref   (current_ref),
    .current_query (current_query),
    .older_valid   (older_valid),
    .older_strand  (older_strand),
    .older_ref     (older_ref),
    .older_query   (older_query)
  );

  // LANES

  logic               candidate [32];
  logic signed [10:0] gain [32];

  sce_part_lanes #(
    .LANES(LANES)
  ) u_lanes (
    .clk              (clk),
    .test_mode        (test_mode),
    .run              (run),
    .phase            (phase),
    .issue_context    (token[0].half),
    .context_k        (context_k),
    .context_max_dist (context_max_dist),
    .context_band     (context_band),
    .context_gap_scale(context_gap_scale),
    .current_strand   (current_strand),
    .current_ref      (current_ref),
    .current_query    (current_query),
    .older_valid      (older_valid),
    .older_strand     (older_strand),
    .older_ref        (older_ref),
    .older_query      (older_query),
    .candidate        (candidate),
    .gain             (gain)
  );

  // SELECT

  logic        has_pred;
  logic [4:0]  offset;

  sce_part_select #(
    .LANES(LANES)
  ) u_select (
    .clk          (clk),
    .test_mode    (test_mode),
    .run          (run),
    .phase        (phase),
    .prep_k       (context_k[token[AHEAD].half]),
    .prep_max_skip(context_max_skip[token[AHEAD].half]),
    .final_valid  (token_valid[STAGES - 1]),
    .candidate    (candidate),
    .gain         (gain),
    .has_pred     (has_pred),
    .offset       (offset)
  );

  // SCORE STORE

  logic        score_read;
  logic [1:0]  score_bank;
  logic [7:0]  score_row;
  logic        score_grant;
  logic [31:0] score_data;

  sce_part_score u_score (
    .clk        (clk),
    .entry_valid(scored_valid),
    .entry_half (scored.half),
    .entry_index(scored.index),
    .entry_last (scored.last),
    .entry      ({has_pred, offset, scored.slot}),
    .read       (score_read),
    .read_bank  (score_bank),
    .read_row   (score_row),
    .read_grant (score_grant),
    .read_data  (score_data)
  );

  // BACKTRACK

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
  logic        records_pending;

  sce_part_backtrack u_backtrack (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .go             (context_used[back_pointer] && context_chained[back_pointer]),
    .count          (context_count[back_pointer]),
    .score_half     (back_pointer),
    .anchor_half    (context_half[back_pointer]),
    .read_id        (context_id[back_pointer]),
    .cause          (context_cause[back_pointer]),
    .k              (context_k[back_pointer]),
    .max_dist       (context_max_dist[back_pointer]),
    .band           (context_band[back_pointer]),
    .gap_scale      (context_gap_scale[back_pointer]),
    .min_score      (context_min_score[back_pointer]),
    .done           (back_done),
    .score_read     (score_read),
    .score_bank     (score_bank),
    .score_row      (score_row),
    .score_grant    (score_grant),
    .score_data     (score_data),
    .bt_read        (bt_read),
    .bt_half        (bt_half),
    .bt_slot        (bt_slot),
    .bt_anchor      (bt_anchor),
    .queue_room     (queue_room),
    .push           (push),
    .push_chain     (push_chain),
    .push_id        (push_id),
    .push_value     (push_value),
    .push_count     (push_count),
    .push_strand    (push_strand),
    .push_cause     (push_cause),
    .push_head_ref  (push_head_ref),
    .push_head_query(push_head_query),
    .push_end       (push_end),
    .push_end_ref   (push_end_ref),
    .push_end_query (push_end_query)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_free <= 1'b0;
    end else begin
      half_free <= back_done;
    end
  end

  always_ff @(posedge clk) begin
    if (back_done) begin
      half_free_half <= context_half[back_pointer];
    end
  end

  // RECORDS

  sce_part_record u_record (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .push           (push),
    .push_chain     (push_chain),
    .push_id        (push_id),
    .push_value     (push_value),
    .push_count     (push_count),
    .push_strand    (push_strand),
    .push_cause     (push_cause),
    .push_head_ref  (push_head_ref),
    .push_head_query(push_head_query),
    .push_end       (push_end),
    .push_end_ref   (push_end_ref),
    .push_end_query (push_end_query),
    .queue_room     (queue_room),
    .pending        (records_pending),
    .chn_valid      (chn_valid),
    .chn_data       (chn_data),
    .chn_last       (chn_last),
    .chn_credit     (chn_credit)
  );

  assign busy = context_used[0] || context_used[1] || records_pending || intake_valid;

endmodule

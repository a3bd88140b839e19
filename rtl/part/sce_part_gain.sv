// Chaining gain of an older anchor toward a newer one, seven register stages deep.
module sce_part_gain (
  input  logic               clk,
  input  logic               same_strand,  // both anchors valid and on one strand
  input  logic [30:0]        new_ref,
  input  logic [30:0]        old_ref,
  input  logic [13:0]        query_later,  // q of the newer anchor on strand 0, of the older on 1
  input  logic [13:0]        query_earlier,
  input  logic [15:0]        max_dist,     // for the pair in stage 1
  input  logic [9:0]         band,         // for the pair in stage 2
  input  logic [4:0]         k,            // for the pair in stage 2
  input  logic [7:0]         gap_scale,    // for the pair in stage 3
  output logic               candidate,
  output logic signed [10:0] gain
);

  // STAGE 1: DIFFERENCES

  // The reference difference is formed in two independent halves and joined in stage 2.
  logic        stage1_same;
  logic [16:0] stage1_dr_low;
  logic [14:0] stage1_dr_high;
  logic [14:0] stage1_dq;

  always_ff @(posedge clk) begin
    stage1_same <= same_strand;
    stage1_dr_low <= {1'b0, new_ref[15:0]} - {1'b0, old_ref[15:0]};
    stage1_dr_high <= new_ref[30:16] - old_ref[30:16];
    stage1_dq <= {1'b0, query_later} - {1'b0, query_earlier};
  end

  // STAGE 2: RANGES AND DIAGONAL DISTANCE

  logic [15:0] dr;
  logic        dr_short;
  logic        dr_ok;
  logic        dq_ok;
  logic [17:0] diagonal;
  logic [16:0] diagonal_negated;
  logic [15:0] nearer;

  // dr fits 16 bits when the high halves are equal, or differ by one with a borrow from below.
  assign dr = stage1_dr_low[15:0];
  assign dr_short = stage1_dr_high == {14'd0, stage1_dr_low[16]};
  assign dr_ok = dr_short && dr != 16'd0 && dr <= max_dist;
  assign dq_ok = !stage1_dq[14] && stage1_dq != 15'd0 && {2'b00, stage1_dq[13:0]} <= max_dist;
  assign diagonal = {2'b00, dr} - {{3{stage1_dq[14]}}, stage1_dq};
  assign diagonal_negated = {{2{stage1_dq[14]}}, stage1_dq} - {1'b0, dr};
  assign nearer = diagonal[17] ? dr : {2'b00, stage1_dq[13:0]};

  logic        stage2_ok;
  logic [16:0] stage2_dd;
  logic [4:0]  stage2_nearer;   // min(dq, dr), held at 31 above 31

  always_ff @(posedge clk) begin
    stage2_ok <= stage1_same && dr_ok && dq_ok;
    stage2_dd <= diagonal[17] ? diagonal_negated : diagonal[16:0];
    stage2_nearer <= nearer[15:5] != 11'd0 ? 5'd31 : nearer[4:0];
  end

  // STAGE 3: BAND, LOG TERM AND SPAN

  logic [3:0] msb_index;
  logic [2:0] mantissa;

  always_comb begin
    msb_index = 4'd0;
    for (int b = 0; b < 10; b++) begin
      if (stage2_dd[b]) begin
        msb_index = 4'(b);
      end
    end
    mantissa = 3'({stage2_dd[9:0], 3'b000} >> msb_index);
  end

  logic       stage3_candidate;
  logic [9:0] stage3_dd;
  logic [6:0] stage3_log;
  logic [4:0] stage3_span;

  always_ff @(posedge clk) begin
    stage3_candidate <= stage2_ok && stage2_dd[16:10] == 7'd0 && stage2_dd[9:0] <= band;
    stage3_dd <= stage2_dd[9:0];
    stage3_log <= {msb_index, mantissa};
    stage3_span <= stage2_nearer < k ? stage2_nearer : k;
  end

  // STAGE 4: PARTIAL PRODUCTS BY BIT PAIRS

  logic        stage4_candidate;
  logic [11:0] stage4_pair [4];
  logic [6:0]  stage4_log;
  logic [4:0]  stage4_span;

  always_ff @(posedge clk) begin
    stage4_candidate <= stage3_candidate;
    for (int pair = 0; pair < 4; pair++) begin
      stage4_pair[pair] <= ({2'b00, stage3_dd} & {12{gap_scale[2 * pair]}}) + ({1'b0, stage3_dd, 1'b0} & {12{gap_scale[2 * pair + 1]}});
    end
    stage4_log <= stage3_log;
    stage4_span <= stage3_span;
  end

  // STAGE 5: PARTIAL PRODUCTS BY NIBBLES

  logic        stage5_candidate;
  logic [13:0] stage5_low;
  logic [13:0] stage5_high;
  logic [6:0]  stage5_log;
  logic [4:0]  stage5_span;

  always_ff @(posedge clk) begin
    stage5_candidate <= stage4_candidate;
    stage5_low <= {2'b00, stage4_pair[0]} + {stage4_pair[1], 2'b00};
    stage5_high <= {2'b00, stage4_pair[2]} + {stage4_pair[3], 2'b00};
    stage5_log <= stage4_log;
    stage5_span <= stage4_span;
  end

  // STAGE 6: PENALTY

  logic [9:0] penalty;

  assign penalty = 10'(({4'd0, stage5_low} + {stage5_high, 4'd0} + {7'd0, stage5_log, 4'd0}) >> 8);

  logic       stage6_candidate;
  logic [9:0] stage6_penalty;
  logic [4:0] stage6_span;

  always_ff @(posedge clk) begin
    stage6_candidate <= stage5_candidate;
    stage6_penalty <= penalty;
    stage6_span <= stage5_span;
  end

  // STAGE 7: GAIN

  always_ff @(posedge clk) begin
    candidate <= stage6_candidate;
    gain <= {6'd0, stage6_span} - {1'b0, stage6_penalty};
  end

endmodule

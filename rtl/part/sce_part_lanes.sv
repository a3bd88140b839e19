// Gain lanes over the predecessor window and the gain buffer they fill for one anchor.
module sce_part_lanes #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               run,
  input  logic [2:0]         phase,
  input  logic               issue_context,
  input  logic [4:0]         context_k [2],
  input  logic [15:0]        context_max_dist [2],
  input  logic [9:0]         context_band [2],
  input  logic [7:0]         context_gap_scale [2],
  input  logic               current_strand,
  input  logic [30:0]        current_ref,
  input  logic [13:0]        current_query,
  input  logic               older_valid [32],
  input  logic               older_strand [32],
  input  logic [30:0]        older_ref [32],
  input  logic [13:0]        older_query [32],
  output logic               candidate [32],
  output logic signed [10:0] gain [32]
);

  localparam int SLOT = 32 / LANES;

  logic lane_clk;

  sce_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(test_mode),
    .gated_clk  (lane_clk)
  );

  // OPERANDS AND LANES

  logic [30:0]        new_ref;
  logic               pair_context [4];   // context of the pair in operand and gain stages 1 to 3
  logic               lane_candidate [LANES];
  logic signed [10:0] lane_gain [LANES];

  always_ff @(posedge lane_clk) begin
    new_ref <= current_ref;
    pair_context[0] <= issue_context;
    for (int stage = 1; stage < 4; stage++) begin
      pair_context[stage] <= pair_context[stage - 1];
    end
  end

  // In cycle c of the slot a lane takes window entry c * LANES + lane. On strand 1 the query
  // coordinate runs backwards, so the two q values swap there.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0]  entry;
    logic        same_strand;
    logic [30:0] old_ref;
    logic [13:0] query_later;
    logic [13:0] query_earlier;

    assign entry = 5'(int'(phase) * LANES + lane);

    always_ff @(posedge lane_clk) begin
      same_strand <= older_valid[entry] && older_strand[entry] == current_strand;
      old_ref <= older_ref[entry];
      query_later <= current_strand ? older_query[entry] : current_query;
      query_earlier <= current_strand ? current_query : older_query[entry];
    end

    sce_part_gain u_gain (
      .clk          (lane_clk),
      .same_strand  (same_strand),
      .new_ref      (new_ref),
      .old_ref      (old_ref),
      .query_later  (query_later),
      .query_earlier(query_earlier),
      .max_dist     (context_max_dist[pair_context[1]]),
      .band         (context_band[pair_context[2]]),
      .k            (context_k[pair_context[2]]),
      .gap_scale    (context_gap_scale[pair_context[3]]),
      .candidate    (lane_candidate[lane]),
      .gain         (lane_gain[lane])
    );
  end

  // GAIN BUFFER

  // A pair issued in cycle c of a slot leaves its lane nine cycles later, again in cycle c, so
  // group c of the buffer loads in cycle c and holds until the next anchor's pairs arrive.
  for (genvar group = 0; group < SLOT; group++) begin : g_group
    logic               group_clk;
    logic               group_candidate [LANES];
    logic signed [10:0] group_gain [LANES];

    sce_clock_gate u_group_gate (
      .clk        (clk),
      .enable     (run && phase == 3'(group)),
      .test_enable(test_mode),
      .gated_clk  (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_candidate <= lane_candidate;
      group_gain <= lane_gain;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_entry
      assign candidate[group * LANES + lane] = group_candidate[lane];
      assign gain[group * LANES + lane] = group_gain[lane];
    end
  end

endmodule

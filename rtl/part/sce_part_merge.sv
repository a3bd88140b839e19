// Read descriptor and run merge of a closed half, by a sequential scan of the run heads.
module sce_part_merge #(
  parameter int LANES = 4           // 8 halves the scan to keep one anchor a 4-cycle slot
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             start,
  input  logic             start_half,
  input  logic [10:0]      start_count,
  input  logic [1:0]       start_cause,
  input  logic [31:0]      read_id,
  input  logic [14:0]      read_length,
  input  logic [4:0]       kmer_length,
  input  logic [15:0]      max_dist,
  input  logic [9:0]       band,
  input  logic [5:0]       max_skip,
  input  logic [7:0]       gap_scale,
  input  logic [14:0]      min_score,

  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [31:0]      rd_id,
  output logic [14:0]      rd_length,
  output logic [4:0]       rd_k,
  output logic [15:0]      rd_max_dist,
  output logic [9:0]       rd_band,
  output logic [5:0]       rd_max_skip,
  output logic [7:0]       rd_gap_scale,
  output logic [14:0]      rd_min_score,
  output logic [10:0]      rd_count,
  output logic [1:0]       rd_cause,
  output logic             rd_half,

  output logic             an_valid,
  input  logic             an_ready,
  output logic [45:0]      an_anchor,
  output logic [9:0]       an_slot,

  output logic             request_valid,
  output logic             request_macro,
  output logic [7:0]       request_row,
  input  logic             grant,
  input  logic [1:0][91:0] read_word,

  output logic             merge_idle
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] LOAD  = 2'd1;
  localparam logic [1:0] MERGE = 2'd2;

  localparam int GROUPS = LANES == 8 ? 3 : 7;   // first-stage cycles of a scan
  localparam int PAIRS = LANES == 8 ? 6 : 3;
  localparam int FOLD = PAIRS - 3;              // first pair that the second stage reads

  typedef struct packed {
    logic        valid;
    logic [45:0] key;
    logic [4:0]  run;
    logic [4:0]  index;
    logic        last;
  } head_t;

  // Runs are distinct among the candidates, so ordering by (key, run) never ties.
  function automatic head_t first_of(input head_t held, input head_t other);
    if (other.valid && (!held.valid || {other.key, other.run} < {held.key, held.run})) begin
      return other;
    end
    return held;
  endfunction

  function automatic head_t gated(input head_t head, input logic enable);
    return enable ? head : '0;
  endfunction

  logic [1:0] state;

  // DESCRIPTOR

  logic descriptor_clk;

  sce_clock_gate u_descriptor_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(test_mode),
    .gated_clk  (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    rd_id <= read_id;
    rd_length <= read_length;
    rd_k <= kmer_length;
    rd_max_dist <= max_dist;
    rd_band <= band;
    rd_max_skip <= max_skip;
    rd_gap_scale <= gap_scale;
    rd_min_score <= min_score;
    rd_count <= start_cause == '0 ? start_count : '0;
    rd_cause <= start_cause;
    rd_half <= start_half;
  end

  // HEAD LOADING

  logic [5:0]  runs;
  logic [5:0]  load_run;
  logic        load_fire;
  logic        load_pending;
  logic [4:0]  load_pending_run;
  logic [9:0]  last_slot;

  assign runs = 6'((rd_count + 11'd31) >> 5);
  assign last_slot = 10'(rd_count - 11'd1);
  assign load_fire = state == LOAD && load_run < runs && grant;

  always_ff @(posedge clk) begin
    if (start) begin
      load_run <= '0;
    end else if (load_fire) begin
      load_run <= load_run + 6'd1;
    end
    if (load_fire) begin
      load_pending_run <= load_run[4:0];
    end
  end

  // WINNER AND REFILL

  logic        winner_valid;
  logic [45:0] winner_key;
  logic [4:0]  winner_run;
  logic [4:0]  winner_index;
  logic        winner_last;
  logic        excluding;      // the winner's run stays out of the scan
  logic [4:0]  next_index;
  logic        refill_due;
  logic        fetch;          // refill word on read_word
  logic        update;
  logic [45:0] update_key;
  logic [4:0]  update_run;
  logic [4:0]  update_index;
  logic        update_last;

  assign an_valid = winner_valid;
  assign an_anchor = winner_key;
  assign an_slot = {winner_run, winner_index};
  assign next_index = winner_index + 5'd1;

  // Loads and refills share one update path, which registers the read word before the comparators.
  always_ff @(posedge clk) begin
    if (load_pending) begin
      update_run <= load_pending_run;
      update_key <= read_word[0][45:0];
      update_index <= '0;
      update_last <= {load_pending_run, 5'd0} == last_slot;
    end
    if (fetch) begin
      update_run <= winner_run;
      update_key <= next_index[0] ? read_word[next_index[1]][91:46] : read_word[next_index[1]][45:0];
      update_index <= next_index;
      update_last <= next_index == 5'd31 || {winner_run, next_index} == last_slot;
    end
  end

  // HEADS

  head_t stored [32];

  for (genvar run = 0; run < 32; run++) begin : g_head
    logic        head_clk;
    logic        writing;
    logic        valid;
    logic [45:0] key;
    logic [4:0]  index;
    logic        last;

    assign writing = update && update_run == 5'(run);

    sce_clock_gate u_gate (
      .clk        (clk),
      .enable     (writing),
      .test_enable(test_mode),
      .gated_clk  (head_clk)
    );

    always_ff @(posedge head_clk) begin
      key <= update_key;
      index <= update_index;
      last <= update_last;
    end

    // A run is spent once its last anchor wins, before the next scan can reach it.
    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        valid <= 1'b0;
      end else if (excluding && winner_last && winner_run == 5'(run)) begin
        valid <= 1'b0;
      end else if (writing) begin
        valid <= 1'b1;
      end
    end

    assign stored[run] = '{valid: valid && !(excluding && winner_run == 5'(run)), key: key, run: 5'(run),
                           index: index, last: last};
  end

  // SCAN

  // Five heads a cycle over seven groups, in two stages: the head read and one compare step
  // take the first cycle, two compare steps the second. The refill rides in the fifth pair,
  // so a scan and the refill of the last winner's run both finish within eight cycles.
  logic [6:0] scan_select;     // one-hot group in the first stage
  logic       scanning;
  logic       scan_tail;       // second stage holds the last group
  logic       scan_done;
  logic       choose;
  head_t      lane [5];
  head_t      refill;
  head_t      pair [PAIRS];
  head_t      best;
  head_t      pairs_first;
  head_t      best_first;
  head_t      folded;

  assign scanning = state == MERGE && scan_select != '0;

  // head reads
  always_comb begin
    for (int position = 0; position < 5; position++) begin
      lane[position] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        if (group * 5 + position < 32) begin
          lane[position] = lane[position] | gated(stored[group * 5 + position], scanning && scan_select[group]);
        end
      end
    end
  end

  assign refill = '{valid: update && state == MERGE, key: update_key, run: update_run, index: update_index,
                    last: update_last};

  // first stage
  always_ff @(posedge clk) begin
    pair[0] <= first_of(lane[0], lane[1]);
    pair[1] <= first_of(lane[2], lane[3]);
    pair[2] <= first_of(lane[4], refill);
  end

  // second stage
  assign pairs_first = first_of(pair[FOLD], pair[FOLD + 1]);
  assign best_first = first_of(best, pair[FOLD + 2]);
  assign folded = first_of(best_first, pairs_first);

  // At 8 lanes the lanes read heads 0 to 14 and the columns heads 15 to 31, eleven a cycle, and
  // the first stage folds them with the refill into pairs 3 to 5. The scan and the refill then
  // both end in the third cycle, so a winner follows every four.
  if (LANES == 8) begin : g_upper
    head_t column [6];

    always_comb begin
      for (int position = 0; position < 6; position++) begin
        column[position] = '0;
        for (int group = 0; group < GROUPS; group++) begin
          if (15 + group * 6 + position < 32) begin
            column[position] = column[position] | gated(stored[15 + group * 6 + position], scanning && scan_select[group]);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      pair[FOLD] <= first_of(first_of(lane[0], lane[1]), first_of(column[0], column[1]));
      pair[FOLD + 1] <= first_of(first_of(lane[2], lane[3]), first_of(column[2], column[3]));
      pair[FOLD + 2] <= first_of(first_of(lane[4], refill), first_of(column[4], column[5]));
    end
  end

  // The next winner is taken once the last one has been accepted, the scan has left the
  // second stage and the refill of the last winner's run has passed the first.
  assign choose = state == MERGE && (!winner_valid || an_ready) && !refill_due && !fetch && !update
                  && (scan_tail || scan_done);

  // MERGE SEQUENCE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      rd_valid <= 1'b0;
      load_pending <= 1'b0;
      refill_due <= 1'b0;
      fetch <= 1'b0;
      update <= 1'b0;
      winner_valid <= 1'b0;
      best.valid <= 1'b0;
    end else begin
      load_pending <= load_fire;
      fetch <= refill_due && grant;
      update <= load_pending || fetch;
      if (rd_valid && rd_ready) begin
        rd_valid <= 1'b0;
      end
      if (refill_due && grant) begin
        refill_due <= 1'b0;
      end
      if (winner_valid && an_ready) begin
        winner_valid <= 1'b0;
      end
      if (state == MERGE) begin
        best <= folded;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
            rd_valid <= 1'b1;
          end
        end
        LOAD: begin
          if (!rd_valid && load_run == runs && !load_pending && !update) begin
            state <= rd_count == '0 ? IDLE : MERGE;
            best.valid <= 1'b0;
          end
        end
        default: begin
          if (choose) begin
            state <= folded.valid ? MERGE : IDLE;
            winner_valid <= folded.valid;
            refill_due <= folded.valid && !folded.last;
            best.valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state != MERGE || choose) begin
      scan_select <= 7'd1;
      scan_tail <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      scan_select <= scan_select << 1;
      scan_tail <= scan_select[GROUPS - 1];
      scan_done <= scan_done || scan_tail;
    end
    if (state != MERGE) begin
      excluding <= 1'b0;
    end else if (choose) begin
      excluding <= folded.valid;
    end
    if (choose) begin
      winner_key <= folded.key;
      winner_run <= folded.run;
      winner_index <= folded.index;
      winner_last <= folded.last;
    end
  end

  // STORE REQUESTS

  always_comb begin
    request_valid = 1'b0;
    request_macro = 1'b0;
    request_row = {load_run[4:0], 3'd0};
    if (state == LOAD && load_run < runs) begin
      request_valid = 1'b1;
    end else if (state == MERGE && refill_due) begin
      request_valid = 1'b1;
      request_macro = next_index[1];
      request_row = {winner_run, next_index[4:2]};
    end
  end

  assign merge_idle = state == IDLE;

endmodule

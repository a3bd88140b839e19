// Read descriptor and 32-way merge of the sorted runs of a closed half.
module sce_part_merge (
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

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] LOAD    = 3'd1;
  localparam logic [2:0] PREPARE = 3'd2;
  localparam logic [2:0] SEND    = 3'd3;
  localparam logic [2:0] FETCH   = 3'd4;
  localparam logic [2:0] SELECT  = 3'd5;

  logic [2:0] state;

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

  // WINNER, RUNNER-UP AND REFILL

  logic        winner_valid;
  logic [4:0]  winner_run;
  logic [45:0] winner_key;
  logic [4:0]  winner_index;
  logic        winner_last;
  logic [4:0]  next_index;
  logic        send_fire;

  logic        runner_valid;
  logic [4:0]  runner_run;
  logic [45:0] runner_key;
  logic [4:0]  runner_index;
  logic        runner_last;

  logic        refill_pending;
  logic        refill_odd;
  logic        refill_macro;
  logic        update;
  logic        update_valid;
  logic [4:0]  update_run;
  logic [45:0] update_key;
  logic [4:0]  update_index;
  logic        update_last;
  logic        runner_first;

  assign next_index = winner_index + 5'd1;
  assign send_fire = state == SEND && winner_valid && (!an_valid || an_ready) && (winner_last || grant);

  // HEADS AND ORDER

  // ahead[i][j] for i < j is set when head i comes first, that is when its key is not
  // greater than head j's. Only the row and column of a replaced head change, so one
  // row of comparators keeps the order complete and the winner needs no compare tree.
  logic [31:0][45:0] head_key;
  logic [31:0][4:0]  head_index;
  logic [31:0]       head_last;
  logic [31:0]       head_valid;
  logic [31:0][31:0] ahead;
  logic [31:0]       update_less;
  logic [30:0]       update_equal;
  logic [31:0]       candidates;
  logic [31:0]       best;
  logic [4:0]        best_run;

  always_comb begin
    for (int run = 0; run < 32; run++) begin
      update_less[run] = head_key[run] < update_key;
    end
    for (int run = 0; run < 31; run++) begin
      update_equal[run] = head_key[run] == update_key;
    end
  end

  for (genvar run = 0; run < 32; run++) begin : g_head
    logic        head_clk;
    logic        writing;
    logic [45:0] key;
    logic [4:0]  index;
    logic        last;
    logic [31:0] row;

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

    assign head_key[run] = key;
    assign head_index[run] = index;
    assign head_last[run] = last;

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        head_valid[run] <= 1'b0;
      end else if (writing) begin
        head_valid[run] <= update_valid;
      end
    end

    assign row[run:0] = '0;
    assign ahead[run] = row;

    for (genvar other = run + 1; other < 32; other++) begin : g_pair
      always_ff @(posedge clk) begin
        if (writing) begin
          row[other] <= !update_less[other];
        end else if (update && update_run == 5'(other)) begin
          row[other] <= update_less[run] || update_equal[run];
        end
      end
    end
  end

  // The first valid head in (key, run) order among the candidates.
  always_comb begin
    for (int run = 0; run < 32; run++) begin
      best[run] = candidates[run];
      for (int other = 0; other < 32; other++) begin
        if (other < run && candidates[other] && ahead[other][run]) begin
          best[run] = 1'b0;
        end
        if (other > run && candidates[other] && !ahead[run][other]) begin
          best[run] = 1'b0;
        end
      end
    end
    best_run = '0;
    for (int run = 0; run < 32; run++) begin
      if (best[run]) begin
        best_run = best_run | 5'(run);
      end
    end
  end

  always_comb begin
    candidates = head_valid;
    if (state == SEND) begin
      candidates[winner_run] = 1'b0;
    end
  end

  // MERGE SEQUENCE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      rd_valid <= 1'b0;
      an_valid <= 1'b0;
      load_pending <= 1'b0;
      refill_pending <= 1'b0;
      update <= 1'b0;
      winner_valid <= 1'b0;
      runner_valid <= 1'b0;
    end else begin
      load_pending <= load_fire;
      update <= load_pending || (state == FETCH);
      if (rd_valid && rd_ready) begin
        rd_valid <= 1'b0;
      end
      if (an_valid && an_ready) begin
        an_valid <= 1'b0;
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
            state <= rd_count == '0 ? IDLE : PREPARE;
          end
        end
        PREPARE: begin
          state <= SEND;
          winner_valid <= 1'b1;
        end
        SEND: begin
          if (!winner_valid) begin
            if (!an_valid) begin
              state <= IDLE;
            end
          end else if (send_fire) begin
            state <= FETCH;
            an_valid <= 1'b1;
            refill_pending <= !winner_last;
            runner_valid <= best != '0;
          end
        end
        FETCH: begin
          state <= SELECT;
        end
        default: begin
          state <= SEND;
          winner_valid <= update_valid || runner_valid;
        end
      endcase
    end
  end

  assign runner_first = !update_valid || (runner_valid && runner_key < update_key);

  // Loads and refills share one update path, which registers the read word before the comparators.
  always_ff @(posedge clk) begin
    if (load_pending) begin
      update_valid <= 1'b1;
      update_run <= load_pending_run;
      update_key <= read_word[0][45:0];
      update_index <= '0;
      update_last <= {load_pending_run, 5'd0} == last_slot;
    end
    if (state == FETCH) begin
      update_valid <= refill_pending;
      update_run <= winner_run;
      update_key <= refill_odd ? read_word[refill_macro][91:46] : read_word[refill_macro][45:0];
      update_index <= next_index;
      update_last <= next_index == 5'd31 || {winner_run, next_index} == last_slot;
      runner_key <= head_key[runner_run];
      runner_index <= head_index[runner_run];
      runner_last <= head_last[runner_run];
    end
    if (send_fire) begin
      an_anchor <= winner_key;
      an_slot <= {winner_run, winner_index};
      runner_run <= best_run;
      refill_odd <= next_index[0];
      refill_macro <= next_index[1];
    end
    if (state == PREPARE) begin
      winner_run <= best_run;
      winner_key <= head_key[best_run];
      winner_index <= head_index[best_run];
      winner_last <= head_last[best_run];
    end
    if (state == SELECT) begin
      if (runner_first) begin
        winner_run <= runner_run;
        winner_key <= runner_key;
        winner_index <= runner_index;
        winner_last <= runner_last;
      end else begin
        winner_key <= update_key;
        winner_index <= update_index;
        winner_last <= update_last;
      end
    end
  end

  // STORE REQUESTS

  always_comb begin
    request_valid = 1'b0;
    request_macro = 1'b0;
    request_row = {load_run[4:0], 3'd0};
    if (state == LOAD && load_run < runs) begin
      request_valid = 1'b1;
    end else if (state == SEND && winner_valid && !winner_last) begin
      request_valid = !an_valid || an_ready;
      request_macro = next_index[1];
      request_row = {winner_run, next_index[4:2]};
    end
  end

  assign merge_idle = state == IDLE;

endmodule

// Window minimizers over w k-mer positions, four windows a cycle, with deduplication.
module sce_part_minimizer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [4:0]       window_length,
  input  logic             read_start,

  input  logic             hashed_valid,
  input  logic             hashed_last,
  input  logic [13:0]      hashed_position,
  input  logic [3:0][31:0] hashed_value,
  input  logic [3:0]       hashed_strand,
  input  logic [3:0]       hashed_usable,
  input  logic [3:0]       hashed_window,

  output logic             advance,
  output logic             seeding_done,

  output logic             candidate_valid,
  output logic [31:0]      candidate_hash,
  output logic             candidate_strand,
  output logic [13:0]      candidate_position,
  input  logic             candidate_take
);

  // ENTRIES

  // An entry is {key, strand, q}. A skipped k-mer gets the all-ones key {1, 32'hffffffff},
  // above every real hash, so the comparison needs no separate flag.
  localparam int ENTRY = 48;

  function automatic logic [ENTRY-1:0] pick(input logic [ENTRY-1:0] earlier, input logic [ENTRY-1:0] later);
    if (later[47:15] <= earlier[47:15]) begin
      return later;
    end
    return earlier;
  endfunction

  // WINDOW SETTINGS

  // Level j of the sparse table covers 2^j positions ending at e, and the window is
  // the union of the level-j ranges ending at e and at e - (w - 2^j). The selects are
  // registered because w changes only between reads.
  logic [1:0] level;
  logic [3:0] tap;
  logic       use_pairs;
  logic       use_fours;
  logic       use_eights;
  logic [8:0] tap_select;

  always_comb begin
    if (window_length >= 5'd8) begin
      level = 2'd3;
    end else if (window_length >= 5'd4) begin
      level = 2'd2;
    end else if (window_length >= 5'd2) begin
      level = 2'd1;
    end else begin
      level = 2'd0;
    end
    tap = 4'(window_length - (5'd1 << level));
  end

  always_ff @(posedge clk) begin
    use_pairs <= level >= 2'd1;
    use_fours <= level >= 2'd2;
    use_eights <= level == 2'd3;
    tap_select <= 9'd1 << tap;
  end

  // PIPELINE CONTROL

  logic       stall;
  logic [3:0] stage_valid;
  logic [3:0] stage_clk;
  logic [3:0] stage_load;

  assign advance = !stall;
  assign stage_load = {4{advance}} & {stage_valid[2:0], hashed_valid};

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage_gate
    sce_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_load[stage]),
      .test_enable(test_mode),
      .gated_clk  (stage_clk[stage])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[2:0], hashed_valid};
    end
  end

  // LEVEL 0 ENTRIES

  logic [3:0][ENTRY-1:0] level0;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      level0[lane] = {!hashed_usable[lane], hashed_usable[lane] ? hashed_value[lane] : 32'hffffffff,
                      hashed_strand[lane], hashed_position + 14'(lane)};
    end
  end

  // STAGE 1: PAIRS

  logic [ENTRY-1:0]      history0;
  logic [3:0][ENTRY-1:0] level1;
  logic [3:0][ENTRY-1:0] level1_next;
  logic [4:0][ENTRY-1:0] span0;
  logic [3:0]            window1;
  logic                  last1;

  assign span0 = {level0, history0};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      level1_next[lane] = level0[lane];
      if (use_pairs) begin
        level1_next[lane] = pick(span0[lane], level0[lane]);
      end
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    history0 <= level0[3];
    level1 <= level1_next;
    window1 <= hashed_window;
    last1 <= hashed_last;
  end

  // STAGE 2: FOURS

  logic [1:0][ENTRY-1:0] history1;
  logic [3:0][ENTRY-1:0] level2;
  logic [3:0][ENTRY-1:0] level2_next;
  logic [5:0][ENTRY-1:0] span1;
  logic [3:0]            window2;
  logic                  last2;

  assign span1 = {level1, history1};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      level2_next[lane] = level1[lane];
      if (use_fours) begin
        level2_next[lane] = pick(span1[lane], level1[lane]);
      end
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    history1 <= level1[3:2];
    level2 <= level2_next;
    window2 <= window1;
    last2 <= last1;
  end

  // STAGE 3: EIGHTS

  logic [3:0][ENTRY-1:0] history2;
  logic [3:0][ENTRY-1:0] level3;
  logic [3:0][ENTRY-1:0] level3_next;
  logic [3:0]            window3;
  logic                  last3;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      level3_next[lane] = level2[lane];
      if (use_eights) begin
        level3_next[lane] = pick(history2[lane], level2[lane]);
      end
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    history2 <= level2;
    level3 <= level3_next;
    window3 <= window2;
    last3 <= last2;
  end

  // STAGE 4: WINDOW MINIMUM

  logic [7:0][ENTRY-1:0]  history3;
  logic [11:0][ENTRY-1:0] span3;
  logic [3:0][ENTRY-1:0]  far;
  logic [3:0][ENTRY-1:0]  minimum;
  logic [3:0][ENTRY-1:0]  minimum_next;
  logic [3:0]             window4;
  logic                   last4;

  assign span3 = {level3, history3};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      far[lane] = '0;
      for (int offset = 0; offset < 9; offset++) begin
        if (tap_select[offset]) begin
          far[lane] = far[lane] | span3[8 + lane - offset];
        end
      end
      minimum_next[lane] = pick(far[lane], level3[lane]);
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    history3 <= {level3, history3[7:4]};
    minimum <= minimum_next;
    window4 <= window3;
    last4 <= last3;
  end

  // DEDUPLICATION

  logic        previous_valid;
  logic [13:0] previous_position;
  logic [3:0]  found;
  logic [3:0]  fresh;
  logic        push;

  // Minimizer positions never decrease from window to window, so a repeat is always adjacent.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      found[lane] = window4[lane] && !minimum[lane][47];
    end
    for (int lane = 0; lane < 4; lane++) begin
      fresh[lane] = found[lane] && !(previous_valid && minimum[lane][13:0] == previous_position);
      for (int other = 0; other < lane; other++) begin
        if (found[other] && minimum[other][13:0] == minimum[lane][13:0]) begin
          fresh[lane] = 1'b0;
        end
      end
    end
  end

  assign push = advance && stage_valid[3] && fresh != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      previous_position <= '0;
    end else if (advance && stage_valid[3]) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (found[lane]) begin
          previous_valid <= 1'b1;
          previous_position <= minimum[lane][13:0];
        end
      end
      if (last4) begin
        previous_valid <= 1'b0;
      end
    end
  end

  // CANDIDATE QUEUE

  logic [1:0][3:0]            queue_mask;
  logic [1:0][3:0][ENTRY-2:0] queue_entry;
  logic                       queue_head;
  logic                       queue_tail;
  logic [1:0]                 queue_count;
  logic [3:0]                 head_mask;
  logic [1:0]                 head_lane;
  logic                       pop;
  logic [1:0]                 count_next;
  logic                       tail_seen;

  for (genvar slot = 0; slot < 2; slot++) begin : g_queue_slot
    logic                  slot_clk;
    logic [3:0][ENTRY-2:0] slot_entry;

    sce_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && queue_tail == slot),
      .test_enable(test_mode),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int lane = 0; lane < 4; lane++) begin
        slot_entry[lane] <= minimum[lane][46:0];
      end
    end

    assign queue_entry[slot] = slot_entry;
  end

  assign head_mask = queue_mask[queue_head];

  always_comb begin
    head_lane = 2'd3;
    for (int lane = 2; lane >= 0; lane--) begin
      if (head_mask[lane]) begin
        head_lane = 2'(lane);
      end
    end
  end

  assign candidate_valid = queue_count != '0;
  assign candidate_hash = queue_entry[queue_head][head_lane][46:15];
  assign candidate_strand = queue_entry[queue_head][head_lane][14];
  assign candidate_position = queue_entry[queue_head][head_lane][13:0];

  assign pop = candidate_take && (head_mask & (head_mask - 4'd1)) == '0;
  assign count_next = queue_count + 2'(push) - 2'(pop);

  // The stall is registered from the next count, so a group is pushed only when a slot is sure to be free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_mask <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= '0;
      stall <= 1'b0;
    end else begin
      if (candidate_take) begin
        queue_mask[queue_head][head_lane] <= 1'b0;
      end
      if (push) begin
        queue_mask[queue_tail] <= fresh;
      end
      queue_head <= queue_head ^ pop;
      queue_tail <= queue_tail ^ push;
      queue_count <= count_next;
      stall <= count_next == 2'd2;
    end
  end

  // END OF SEEDING

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_seen <= 1'b0;
    end else if (read_start) begin
      tail_seen <= 1'b0;
    end else if (advance && stage_valid[3] && last4) begin
      tail_seen <= 1'b1;
    end
  end

  assign seeding_done = tail_seen && queue_count == '0;

endmodule

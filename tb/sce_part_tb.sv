`timescale 1ns / 1ps

// Self-checking testbench of the chaining partition against the model's cases.
module sce_part_tb;

  // SIZES
  localparam int SeqDepth      = 1 << 17;
  localparam int BucketDepth   = 1 << 16;
  localparam int PositionDepth = 1 << 20;
  localparam int ExpectDepth   = 1 << 17;
  localparam int QueueDepth    = 4;
  localparam int ResetCycles   = 24;
  localparam int ResetGrace    = 3;
  localparam int DrainCycles   = 64;
  localparam int StallLimit    = 40000;

  localparam int AnswerRandom = 0;
  localparam int AnswerOldest = 1;
  localparam int AnswerNewest = 2;
  localparam int AnswerPairs  = 3;
  localparam int AnswerSpread = 4;

  // The sign-off bench runs the partition as built. SCE_PART_LANES builds it at another lane count.
`ifdef SCE_PART_LANES
  localparam int Lanes = `SCE_PART_LANES;
`else
  localparam int Lanes = 4;
`endif
  localparam int Slot = 32 / Lanes;

  // DUT PORTS
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          seq_valid = 1'b0;
  logic [63:0]   seq_data = '0;
  logic          seq_hdr = 1'b0;
  logic          seq_last = 1'b0;
  logic          seq_credit;
  logic          lkq_valid;
  logic [3:0]    lkq_tag;
  logic [31:0]   lkq_hash;
  logic          lkq_credit = 1'b0;
  logic          lkr_valid = 1'b0;
  logic [3:0]    lkr_tag = '0;
  logic [2:0]    lkr_count = '0;
  logic [127:0]  lkr_pos = '0;
  logic          lkr_last = 1'b0;
  logic [1:0]    lkr_status = '0;
  logic          chn_valid;
  logic [63:0]   chn_data;
  logic          chn_last;
  logic          chn_credit = 1'b0;
  logic          sts_idle;
  logic          sts_anchor;
  logic [3:0]    scan_out;

`ifdef SCE_PART_LANES
  sce_part #(
    .LANES(Lanes)
  ) dut (
`else
  sce_part dut (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .seq_valid (seq_valid),
    .seq_data  (seq_data),
    .seq_hdr   (seq_hdr),
    .seq_last  (seq_last),
    .seq_credit(seq_credit),
    .lkq_valid (lkq_valid),
    .lkq_tag   (lkq_tag),
    .lkq_hash  (lkq_hash),
    .lkq_credit(lkq_credit),
    .lkr_valid (lkr_valid),
    .lkr_tag   (lkr_tag),
    .lkr_count (lkr_count),
    .lkr_pos   (lkr_pos),
    .lkr_last  (lkr_last),
    .lkr_status(lkr_status),
    .chn_valid (chn_valid),
    .chn_data  (chn_data),
    .chn_last  (chn_last),
    .chn_credit(chn_credit),
    .sts_idle  (sts_idle),
    .sts_anchor(sts_anchor),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'b0000),
    .scan_out  (scan_out)
  );

  // CASE DATA
  logic [67:0]  seq_mem      [SeqDepth];
  logic [63:0]  bucket_mem   [BucketDepth];
  logic [31:0]  position_mem [PositionDepth];
  logic [65:0]  expect_mem   [ExpectDepth];
  logic [31:0]  param_mem    [16];
  int           bucket_row   [int unsigned];

  string        test_name;
  string        case_dir;
  real          period_ns;
  int           seq_count;
  int           expect_count;
  int           bucket_bits;
  int           param_reads;
  int           param_anchors;
  int           param_records;

  // RUN STATE
  longint unsigned rng_state;
  int           cycle;
  int           errors;
  int           error_limit;
  bit           in_reset;
  bit           releasing;
  int           reset_cycle;

  int           answer_mode;
  int           answer_override;
  bit           plain_beats;
  bit           late_final;
  int           seq_gap_percent;
  int           chn_pop_percent;
  bit           chn_stretches;
  int           chn_hold_until;
  int           chn_open_until;

  bit           seq_enable;
  int           seq_index;
  int           seq_credits;
  int           first_beat_cycle;

  logic [35:0]  lkq_queue [$];
  int           lkq_queue_cycle [$];
  int           last_lookup_cycle;
  int           issue_serial;
  bit           hold_released;
  int           lkr_current;

  bit           tag_busy   [16];   // issued, final beat not yet sent
  int           tag_issued [16];
  bit           tag_live   [16];   // taken from the queue, answer pending
  int           tag_ready  [16];   // first cycle an answer beat may go out
  int           tag_next   [16];
  int           tag_left   [16];
  logic [1:0]   tag_status [16];
  int           tag_order  [16];
  bit           tag_batch  [16];
  int           tag_lookup [16];   // held lookups released together, newest first
  int           batch_size;
  int           pair_parity;

  logic [31:0]  lookup_hash [$];   // every minimizer of the stream, in issue order
  int           lookup_read [$];
  int           lookup_position [$];
  int           lookup_index;

  int           chn_queue_cycle [$];
  int           expect_index;
  int           last_beat_cycle;
  int           anchors_scored;
  int           positions_returned;
  int           last_progress;
  int           last_anchor_cycle;
  int           slot_gaps;
  int           slot_cycles;
  int           long_gaps;

  // RANDOM NUMBERS
  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // CASE FILES
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_index();
    int row;
    string folder;

    folder = test_name;
    if (!file_exists({"tests/cases/part/", folder, "/seq.hex"})
        && (folder == "reset" || folder == "backpressure")) folder = "basic";
    if (folder == "anchor_rate") folder = "long_chain";
    case_dir = {"tests/cases/part/", folder};
    if (!file_exists({case_dir, "/seq.hex"})) begin
      $display("BENCH FAIL no case files in %s", case_dir);
      $finish;
    end
    foreach (bucket_mem[i]) bucket_mem[i] = '0;
    foreach (position_mem[i]) position_mem[i] = '0;
    if (file_exists({case_dir, "/buckets.hex"})) $readmemh({case_dir, "/buckets.hex"}, bucket_mem);
    if (file_exists({case_dir, "/positions.hex"}))
      $readmemh({case_dir, "/positions.hex"}, position_mem);
    row = 0;
    while (row < BucketDepth && bucket_mem[row][63]) begin
      if (bucket_row.exists(32'(bucket_mem[row][55:32])))
        fail($sformatf("bucket %0d listed twice in the case", bucket_mem[row][55:32]));
      bucket_row[32'(bucket_mem[row][55:32])] = row;
      row++;
    end
    $display("case %s: %0d buckets", case_dir, row);
  endtask

  // The reset case keeps its second part in files with the suffix 2.
  task automatic load_stream(string suffix);
    foreach (seq_mem[i]) seq_mem[i] = '0;
    foreach (expect_mem[i]) expect_mem[i] = '0;
    foreach (param_mem[i]) param_mem[i] = '0;
    if (!file_exists({case_dir, "/seq", suffix, ".hex"})) suffix = "";
    $readmemh({case_dir, "/seq", suffix, ".hex"}, seq_mem);
    $readmemh({case_dir, "/expect", suffix, ".hex"}, expect_mem);
    $readmemh({case_dir, "/params", suffix, ".hex"}, param_mem);
    seq_count = 0;
    while (seq_count < SeqDepth && seq_mem[seq_count][67]) seq_count++;
    expect_count = 0;
    while (expect_count < ExpectDepth && expect_mem[expect_count][65]) expect_count++;
    bucket_bits = int'(param_mem[0]);
    param_reads = int'(param_mem[1]);
    param_anchors = int'(param_mem[2]);
    param_records = int'(param_mem[3]);
    $display("stream seq%s: %0d beats, %0d expected, B %0d, %0d reads, %0d anchors, %0d records",
             suffix, seq_count, expect_count, bucket_bits, param_reads, param_anchors,
             param_records);
    check_expectations();
    find_minimizers();
  endtask

  // The expectation is checked against its own parameters first, so that a truncated or stale
  // case file shows up as a case error rather than as a design mismatch.
  function automatic void check_expectations();
    int records;
    int reads;
    bit record_start;
    records = 0;
    reads = 0;
    record_start = 1'b1;
    for (int i = 0; i < expect_count; i++) begin
      if (record_start) begin
        records++;
        if (expect_mem[i][63:62] == 2'd2) reads++;
      end
      record_start = expect_mem[i][64];
    end
    if (expect_count == 0 || !record_start)
      fail($sformatf("case %s: expect.hex does not end with a whole record", case_dir));
    if (records != param_records || reads != param_reads)
      fail($sformatf("case %s: expect.hex holds %0d records of %0d reads, params say %0d and %0d",
                     case_dir, records, reads, param_records, param_reads));
  endfunction

  // MINIMIZERS
  function automatic logic [31:0] kmer_hash(logic [31:0] code);
    logic [31:0] h;
    h = ~code + (code << 15);
    h = h ^ (h >> 12);
    h = h + (h << 2);
    h = h ^ (h >> 4);
    h = h + (h << 3) + (h << 11);
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic int clamp_seed(logic [4:0] value);
    if (value == 0) return 1;
    if (value > 16) return 16;
    return int'(value);
  endfunction

  // The partition issues the minimizers of each read in order of position, and the reads follow
  // each other through one hash pipeline, so the whole stream has one lookup order.
  function automatic void find_minimizers();
    int beat;
    int read;
    int length;
    int k;
    int w;
    int chosen;
    int last_chosen;
    logic [1:0]  base;
    logic [31:0] forward;
    logic [31:0] reverse;
    logic [31:0] mask;
    logic [31:0] hashes [];
    bit          usable [];

    lookup_hash.delete();
    lookup_read.delete();
    lookup_position.delete();
    beat = 0;
    read = 0;
    while (beat + 1 < seq_count) begin
      if (!seq_mem[beat][66] || !seq_mem[beat + 1][66]) begin
        fail($sformatf("case %s: seq beat %0d is not a header pair", case_dir, beat));
        return;
      end
      length = int'(seq_mem[beat][46:32]);
      k = clamp_seed(seq_mem[beat][51:47]);
      w = clamp_seed(seq_mem[beat][56:52]);
      beat += 2;
      mask = k == 16 ? 32'hFFFF_FFFF : (32'd1 << (2 * k)) - 1;
      hashes = new[length];
      usable = new[length];
      forward = '0;
      reverse = '0;
      for (int q = 0; q < length; q++) begin
        base = seq_mem[beat + q / 32][2 * (q % 32) +: 2];
        forward = ((forward << 2) | 32'(base)) & mask;
        reverse = (reverse >> 2) | (32'(2'd3 - base) << (2 * (k - 1)));
        usable[q] = q >= k - 1 && forward != reverse;
        hashes[q] = kmer_hash(forward < reverse ? forward : reverse);
      end
      last_chosen = -1;
      for (int e = k + w - 2; e < length; e++) begin
        chosen = -1;
        for (int q = e - w + 1; q <= e; q++)
          if (usable[q] && (chosen < 0 || hashes[q] <= hashes[chosen])) chosen = q;
        if (chosen >= 0 && chosen != last_chosen) begin
          lookup_hash.push_back(hashes[chosen]);
          lookup_read.push_back(read);
          lookup_position.push_back(chosen);
          last_chosen = chosen;
        end
      end
      beat += (length + 31) / 32;
      read++;
    end
    if (beat != seq_count)
      fail($sformatf("case %s: seq.hex lengths cover %0d beats of %0d", case_dir, beat, seq_count));
    $display("%0d minimizers in %0d reads", lookup_hash.size(), read);
  endfunction

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    /* verilator lint_off ZERODLY */
    forever #(period_ns / 2.0) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  // INDEX MODEL
  function automatic int lookup_latency();
    int draw;
    case (answer_mode)
      AnswerOldest, AnswerPairs: return 1 + random_below(8);
      AnswerNewest: return 1;
      AnswerSpread: return 10 + random_below(31);
      default: begin
        draw = random_below(100);
        if (draw < 70) return 1 + random_below(20);
        if (draw < 95) return 20 + random_below(100);
        return 120 + random_below(300);
      end
    endcase
  endfunction

  function automatic void start_lookup(logic [3:0] tag, logic [31:0] hash);
    int unsigned bucket;
    logic [63:0] entry;
    bucket = hash & ((32'd1 << bucket_bits) - 1);
    tag_live[tag] = 1'b1;
    tag_order[tag] = issue_serial++;
    tag_ready[tag] = cycle + lookup_latency();
    tag_left[tag] = 0;
    tag_next[tag] = 0;
    tag_status[tag] = 2'd1;
    if (bucket_row.exists(bucket)) begin
      entry = bucket_mem[bucket_row[bucket]];
      if (entry[62]) begin
        tag_status[tag] = 2'd2;
      end else if (entry[31:24] != 0) begin
        tag_status[tag] = 2'd0;
        tag_left[tag] = int'(entry[31:24]);
        tag_next[tag] = int'(entry[23:0]);
      end
    end
    positions_returned += tag_left[tag];
  endfunction

  function automatic int choose_answer();
    int pick;
    int ready_count;
    int live_count;
    int low;
    int index;
    int partner;
    pick = -1;
    low = -1;
    case (answer_mode)
      AnswerOldest: begin
        for (int t = 0; t < 16; t++)
          if (tag_live[t] && (pick < 0 || tag_order[t] < tag_order[pick])) pick = t;
        if (pick >= 0 && tag_ready[pick] > cycle) pick = -1;
      end
      AnswerNewest: begin
        if (!hold_released) begin
          live_count = 0;
          for (int t = 0; t < 16; t++) if (tag_live[t]) live_count++;
          if (live_count >= batch_size
              || (live_count > 0 && lkq_queue.size() == 0 && cycle - last_lookup_cycle >= 48)) begin
            hold_released = 1'b1;
            for (int t = 0; t < 16; t++) tag_batch[t] = tag_live[t];
          end
        end
        if (hold_released) begin
          for (int t = 0; t < 16; t++)
            if (tag_live[t] && tag_batch[t] && (pick < 0 || tag_order[t] > tag_order[pick]))
              pick = t;
          if (pick < 0) hold_released = 1'b0;
        end
      end
      // Neighbouring lookups are answered higher first, and the two parities together reverse
      // every neighbouring pair once.
      AnswerPairs: begin
        for (int t = 0; t < 16; t++)
          if (tag_live[t] && (low < 0 || tag_lookup[t] < tag_lookup[low])) low = t;
        if (low >= 0) begin
          index = tag_lookup[low];
          partner = -1;
          for (int t = 0; t < 16; t++) if (tag_live[t] && tag_lookup[t] == index + 1) partner = t;
          if ((index - pair_parity) % 2 != 0 || index + 1 >= lookup_hash.size()) pick = low;
          else if (partner >= 0) pick = partner;
          else if (lookup_index > index + 1) pick = low;
          else if (cycle - last_lookup_cycle >= 48) pick = low;
          if (pick >= 0 && tag_ready[pick] > cycle) pick = -1;
        end
      end
      default: begin
        if (chance(15)) return -1;
        if (lkr_current >= 0 && tag_live[lkr_current] && tag_ready[lkr_current] <= cycle
            && chance(50)) return lkr_current;
        ready_count = 0;
        for (int t = 0; t < 16; t++)
          if (tag_live[t] && tag_ready[t] <= cycle) begin
            ready_count++;
            if (random_below(ready_count) == 0) pick = t;
          end
      end
    endcase
    return pick;
  endfunction

  // Lanes beyond the count, and every field of an idle or non-final beat that carries no
  // meaning, are filled with noise to catch a design that reads them.
  task automatic drive_answer();
    int tag;
    int count;
    int limit;
    logic last;

    lkr_valid = 1'b0;
    lkr_tag = 4'(random_word());
    lkr_count = 3'(random_word());
    lkr_pos = {random_word(), random_word(), random_word(), random_word()};
    lkr_last = 1'(random_word());
    lkr_status = 2'(random_word());

    tag = choose_answer();
    if (tag < 0) return;

    count = 0;
    if (tag_left[tag] > 0 && !(answer_mode == AnswerRandom && !plain_beats && chance(5))) begin
      limit = tag_left[tag] < 4 ? tag_left[tag] : 4;
      count = 1 + random_below(limit);
    end
    last = 1'b0;
    if (tag_left[tag] == count) last = (count == 0) || (!plain_beats && !late_final && chance(50));

    lkr_valid = 1'b1;
    lkr_tag = 4'(tag);
    lkr_count = 3'(count);
    for (int lane = 0; lane < count; lane++)
      lkr_pos[32*lane +: 32] = position_mem[tag_next[tag] + lane];
    lkr_last = last;
    if (last) lkr_status = tag_status[tag];
    tag_next[tag] += count;
    tag_left[tag] -= count;
    lkr_current = tag;

    // The final beat of a lookup with positions trails its last position beat by 8 to 31
    // cycles, so the partition idles with a beat count still held.
    if (late_final && !last && tag_left[tag] == 0) tag_ready[tag] = cycle + 8 + random_below(24);
    if (last) begin
      tag_live[tag] = 1'b0;
      tag_busy[tag] = 1'b0;
    end
  endtask

  // CYCLE
  task automatic observe();
    logic [65:0] expected;
    if (in_reset) begin
      if (cycle - reset_cycle >= ResetGrace) begin
        if (seq_credit) fail("seq_credit pulse during reset");
        if (lkq_valid) fail("lkq_valid during reset");
        if (chn_valid) fail("chn_valid during reset");
      end
      return;
    end

    if (seq_credit) begin
      seq_credits++;
      if (seq_credits > QueueDepth) fail("seq_credit pulse with no seq_ beat outstanding");
    end

    if (lkq_valid) begin
      if (lkq_queue.size() >= QueueDepth) fail("lkq_ beat sent with no lookup credit");
      if (tag_busy[lkq_tag])
        fail($sformatf("lookup tag %0d issued again before its final lkr_ beat", lkq_tag));
      if (lookup_index >= lookup_hash.size())
        fail($sformatf("lookup %0d beyond the %0d minimizers of the stream: hash %h", lookup_index,
                       lookup_hash.size(), lkq_hash));
      else if (lkq_hash !== lookup_hash[lookup_index])
        fail($sformatf("lookup %0d (read %0d, position %0d): expected hash %h, seen %h",
                       lookup_index, lookup_read[lookup_index], lookup_position[lookup_index],
                       lookup_hash[lookup_index], lkq_hash));
      lookup_index++;
      lkq_queue.push_back({lkq_tag, lkq_hash});
      lkq_queue_cycle.push_back(cycle);
      tag_busy[lkq_tag] = 1'b1;
      tag_lookup[lkq_tag] = lookup_index - 1;
      tag_issued[lkq_tag] = cycle;
      last_lookup_cycle = cycle;
      last_progress = cycle;
    end

    if (chn_valid) begin
      if (chn_queue_cycle.size() >= QueueDepth) fail("chn_ beat sent with no record credit");
      chn_queue_cycle.push_back(cycle);
      last_progress = cycle;
      if (expect_index >= expect_count) begin
        fail($sformatf("chn_ beat %0d beyond the %0d expected: seen %h last %b", expect_index,
                       expect_count, chn_data, chn_last));
      end else begin
        expected = expect_mem[expect_index];
        if (chn_data !== expected[63:0] || chn_last !== expected[64])
          fail($sformatf("chn_ beat %0d: expected %h last %b, seen %h last %b", expect_index,
                         expected[63:0], expected[64], chn_data, chn_last));
      end
      expect_index++;
      last_beat_cycle = cycle;
    end

    if (sts_anchor) begin
      if (anchors_scored > 0) begin
        if (cycle - last_anchor_cycle < Slot)
          fail($sformatf("sts_anchor %0d cycles after the last, the slot is %0d", cycle - last_anchor_cycle,
                         Slot));
        else if (cycle - last_anchor_cycle <= 4 * Slot) begin
          slot_gaps++;
          slot_cycles += cycle - last_anchor_cycle;
        end else begin
          long_gaps++;
        end
      end
      anchors_scored++;
      last_anchor_cycle = cycle;
    end

    if (sts_idle)
      foreach (tag_busy[t])
        if (tag_busy[t] && tag_issued[t] < cycle) begin
          fail($sformatf("sts_idle high while lookup tag %0d is open", t));
          break;
        end
  endtask

  task automatic drive();
    seq_valid = 1'b0;
    seq_data = {random_word(), random_word()};
    seq_hdr = 1'(random_word());
    seq_last = 1'(random_word());
    lkq_credit = 1'b0;
    chn_credit = 1'b0;
    rst_n = !in_reset || releasing;
    if (in_reset) begin
      lkr_valid = 1'b0;
      return;
    end

    // seq_ beats
    if (seq_enable && seq_index < seq_count && seq_credits > 0
        && (seq_index == 0 || !chance(seq_gap_percent))) begin
      seq_valid = 1'b1;
      seq_hdr = seq_mem[seq_index][66];
      seq_last = seq_mem[seq_index][65];
      seq_data = seq_mem[seq_index][63:0];
      if (seq_index == 0) first_beat_cycle = cycle;
      seq_index++;
      seq_credits--;
      last_progress = cycle;
    end

    // lookup queue
    if (lkq_queue.size() > 0 && lkq_queue_cycle[0] < cycle
        && (answer_mode != AnswerRandom || chance(70))) begin
      start_lookup(lkq_queue[0][35:32], lkq_queue[0][31:0]);
      void'(lkq_queue.pop_front());
      void'(lkq_queue_cycle.pop_front());
      lkq_credit = 1'b1;
    end

    drive_answer();

    // record queue
    if (chn_stretches) begin
      if (cycle >= chn_open_until && cycle >= chn_hold_until) begin
        chn_hold_until = cycle + 300 + random_below(2500);
        chn_open_until = chn_hold_until + 20 + random_below(200);
      end
    end
    if (chn_queue_cycle.size() > 0 && chn_queue_cycle[0] < cycle && cycle >= chn_hold_until
        && chance(chn_pop_percent)) begin
      void'(chn_queue_cycle.pop_front());
      chn_credit = 1'b1;
    end
  endtask

  task automatic step();
    @(posedge clk);
    #0.1;
    cycle++;
    observe();
    drive();
    if (cycle - last_progress > StallLimit) begin
      $display("BENCH FAIL cycle %0d: no progress for %0d cycles", cycle, StallLimit);
      $display("  expected beat %0d of %0d, seq beat %0d of %0d, lookup %0d of %0d", expect_index,
               expect_count, seq_index, seq_count, lookup_index, lookup_hash.size());
      $finish;
    end
  endtask

  // RESET AND PASSES
  task automatic clear_channels();
    seq_credits = QueueDepth;
    seq_index = 0;
    lkq_queue.delete();
    lkq_queue_cycle.delete();
    chn_queue_cycle.delete();
    for (int t = 0; t < 16; t++) begin
      tag_busy[t] = 1'b0;
      tag_live[t] = 1'b0;
    end
    hold_released = 1'b0;
    lkr_current = -1;
    expect_index = 0;
    lookup_index = 0;
    anchors_scored = 0;
    slot_gaps = 0;
    slot_cycles = 0;
    long_gaps = 0;
    positions_returned = 0;
    chn_hold_until = 0;
    chn_open_until = 0;
  endtask

  // The release step still drives every channel idle, so the first beat after reset goes out in
  // the cycle after the partition has sampled rst_n high.
  task automatic apply_reset(int length);
    in_reset = 1'b1;
    releasing = 1'b0;
    reset_cycle = cycle + 1;
    repeat (length) step();
    releasing = 1'b1;
    step();
    in_reset = 1'b0;
    releasing = 1'b0;
    clear_channels();
  endtask

  task automatic run_pass(int mode, bit stop_midway, int option = 16);
    int pass_start;
    bit stretches;
    answer_mode = answer_override >= 0 ? answer_override : mode;
    batch_size = option;
    pair_parity = option % 2;
    clear_channels();
    seq_enable = 1'b1;
    pass_start = cycle;
    last_progress = cycle;
    while (expect_index < expect_count || seq_index < seq_count) begin
      step();
      if (stop_midway && expect_index >= 1 && expect_index < expect_count) return;
    end
    if (stop_midway) begin
      $display("note: the pass ended before a reset point was found, resetting when idle");
      return;
    end
    stretches = chn_stretches;
    chn_stretches = 1'b0;
    chn_hold_until = 0;
    repeat (DrainCycles) step();
    chn_stretches = stretches;
    if (!sts_idle) fail("sts_idle low after the last record");
    if (seq_credits != QueueDepth)
      fail($sformatf("%0d seq_ credits returned of %0d", seq_credits, QueueDepth));
    for (int t = 0; t < 16; t++)
      if (tag_busy[t]) fail($sformatf("lookup tag %0d still open after the last record", t));
    if (lookup_index != lookup_hash.size())
      fail($sformatf("%0d lookups issued, the stream has %0d minimizers", lookup_index,
                     lookup_hash.size()));
    if (anchors_scored != param_anchors)
      fail($sformatf("%0d sts_anchor pulses, the case scores %0d anchors", anchors_scored,
                     param_anchors));
    $display("pass in mode %0d: %0d cycles, %0d beats, %0d positions returned, %0d anchors scored",
             answer_mode, cycle - pass_start, expect_index, positions_returned, anchors_scored);
  endtask

  // TEST SEQUENCE
  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 10;
    if (!$value$plusargs("seed=%d", seed)) seed = 32'h5CE0_0001;
    if (!$value$plusargs("answer=%d", answer_override)) answer_override = -1;
    plain_beats = $test$plusargs("plain_beats");
    late_final = 1'b0;
    rng_state = {32'h9E37_79B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
    void'(random_word());
    cycle = 0;
    errors = 0;
    in_reset = 1'b0;
    releasing = 1'b0;
    reset_cycle = 0;
    seq_enable = 1'b0;
    answer_mode = AnswerRandom;
    seq_gap_percent = 20;
    chn_pop_percent = 70;
    chn_stretches = 1'b0;
    last_lookup_cycle = 0;
    issue_serial = 0;
    first_beat_cycle = 0;
    last_beat_cycle = 0;
    clear_channels();
    load_index();
    load_stream("");

    apply_reset(10);
    repeat (5) step();
    if (!sts_idle) fail("sts_idle low after reset with no read sent");

    case (test_name)
      "basic": begin
        seq_gap_percent = 0;
        chn_pop_percent = 100;
        run_pass(AnswerRandom, 1'b0);
        $display("FIGURE cycles %0d", last_beat_cycle - first_beat_cycle + 1);
      end
      "order": begin
        run_pass(AnswerOldest, 1'b0);
        run_pass(AnswerPairs, 1'b0, 0);
        run_pass(AnswerPairs, 1'b0, 1);
        run_pass(AnswerNewest, 1'b0);
        run_pass(AnswerRandom, 1'b0);
      end
      "backpressure": begin
        chn_stretches = 1'b1;
        chn_pop_percent = 50;
        run_pass(AnswerRandom, 1'b0);
      end
      "full": begin
        late_final = 1'b1;
        run_pass(AnswerOldest, 1'b0);
        late_final = 1'b0;
        run_pass(AnswerRandom, 1'b0);
      end
      // Inside a read the anchors are scored one a slot, with records drained at once.
      "anchor_rate": begin
        seq_gap_percent = 0;
        chn_pop_percent = 100;
        run_pass(AnswerSpread, 1'b0);
        $display("%0d lanes: %0d gaps inside reads in %0d cycles, %0d longer gaps", Lanes, slot_gaps,
                 slot_cycles, long_gaps);
        if (slot_cycles != slot_gaps * Slot)
          fail($sformatf("%0d cycles for %0d anchor gaps inside reads, the slot is %0d cycles", slot_cycles,
                         slot_gaps, Slot));
        if (long_gaps >= param_reads)
          fail($sformatf("%0d gaps longer than %0d cycles in %0d reads", long_gaps, 4 * Slot, param_reads));
      end
      "reset": begin
        run_pass(AnswerRandom, 1'b1);
        $display("reset at cycle %0d after %0d of %0d expected beats", cycle, expect_index,
                 expect_count);
        apply_reset(ResetCycles);
        load_stream("2");
        run_pass(AnswerRandom, 1'b0);
      end
      default: run_pass(AnswerRandom, 1'b0);
    endcase

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    int unsigned limit;
    if (!$value$plusargs("cycle_limit=%d", limit)) limit = 2_000_000;
    wait (cycle >= int'(limit));
    $display("BENCH FAIL watchdog: %0d cycles without finishing", limit);
    $finish;
  end

endmodule

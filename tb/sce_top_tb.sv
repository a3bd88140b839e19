`timescale 1ns / 1ps

// Self-checking testbench of the engine top against the model's cases.
module sce_top_tb;

  // SIZES AND LIMITS
  localparam int ReadDepth   = 1 << 16;
  localparam int MemoryDepth = 1 << 15;
  localparam int ExpectDepth = 1 << 15;
  localparam int RegsDepth   = 256;
  localparam int SweepCycles = 2048;
  localparam int ResetGrace  = 5;
  localparam int ReadyDelay  = 6;
  // Record requests picked before a rest is known may still go out ahead of it: the pick
  // stage, four address stages, the skid and the AR register, and two picks while the record's
  // last beat is registered.
  localparam int RestAhead   = 9;
  localparam int StallLimit  = 60000;
  localparam int HeldQuiet   = 3000;    // cycles without a beat taken that show the stream held
  localparam int ApbTimeout  = 400;
  localparam int MaxBucket   = 38;
  localparam int MaxStaged   = 16384;
  localparam int Lanes       = 4;       // fixed by the specification, not visible at the ports

  localparam logic [7:0] RegId         = 8'h00;
  localparam logic [7:0] RegStatus     = 8'h04;
  localparam logic [7:0] RegSeed       = 8'h08;
  localparam logic [7:0] RegChain0     = 8'h0C;
  localparam logic [7:0] RegChain1     = 8'h10;
  localparam logic [7:0] RegTableBase  = 8'h14;
  localparam logic [7:0] RegBucketBits = 8'h18;
  localparam logic [7:0] RegReads      = 8'h1C;
  localparam logic [7:0] RegAnchors    = 8'h20;

  localparam logic [31:0] IdValue = 32'h5CE0_0001;

  // DUT PORTS
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          pclk = 1'b0;
  logic          presetn = 1'b0;
  logic [63:0]   s_read_tdata = '0;
  logic [7:0]    s_read_tkeep = '0;
  logic          s_read_tlast = 1'b0;
  logic          s_read_tvalid = 1'b0;
  logic          s_read_tready;
  logic [63:0]   m_chain_tdata;
  logic [7:0]    m_chain_tkeep;
  logic          m_chain_tlast;
  logic          m_chain_tvalid;
  logic          m_chain_tready = 1'b0;
  logic [39:0]   m_idx_araddr;
  logic [5:0]    m_idx_arid;
  logic [7:0]    m_idx_arlen;
  logic [2:0]    m_idx_arsize;
  logic [1:0]    m_idx_arburst;
  logic          m_idx_arvalid;
  logic          m_idx_arready = 1'b0;
  logic [127:0]  m_idx_rdata = '0;
  logic [5:0]    m_idx_rid = '0;
  logic [1:0]    m_idx_rresp = '0;
  logic          m_idx_rlast = 1'b0;
  logic          m_idx_rvalid = 1'b0;
  logic          m_idx_rready;
  logic [7:0]    apb_paddr = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [20:0]   scan_out;

  sce_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_read_tdata  (s_read_tdata),
    .s_read_tkeep  (s_read_tkeep),
    .s_read_tlast  (s_read_tlast),
    .s_read_tvalid (s_read_tvalid),
    .s_read_tready (s_read_tready),
    .m_chain_tdata (m_chain_tdata),
    .m_chain_tkeep (m_chain_tkeep),
    .m_chain_tlast (m_chain_tlast),
    .m_chain_tvalid(m_chain_tvalid),
    .m_chain_tready(m_chain_tready),
    .m_idx_araddr  (m_idx_araddr),
    .m_idx_arid    (m_idx_arid),
    .m_idx_arlen   (m_idx_arlen),
    .m_idx_arsize  (m_idx_arsize),
    .m_idx_arburst (m_idx_arburst),
    .m_idx_arvalid (m_idx_arvalid),
    .m_idx_arready (m_idx_arready),
    .m_idx_rdata   (m_idx_rdata),
    .m_idx_rid     (m_idx_rid),
    .m_idx_rresp   (m_idx_rresp),
    .m_idx_rlast   (m_idx_rlast),
    .m_idx_rvalid  (m_idx_rvalid),
    .m_idx_rready  (m_idx_rready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  // CASE DATA
  logic [65:0]  read_mem   [ReadDepth];
  logic [1:0]   beat_kind  [ReadDepth];   // 0 header, 1 base, 2 base of a read too long to stage
  logic [295:0] memory_mem [MemoryDepth];
  logic [63:0]  regs_mem   [RegsDepth];
  logic [65:0]  expect_mem [ExpectDepth];
  logic [31:0]  param_mem  [16];
  int           memory_row [longint unsigned];
  bit           minimizer_block [longint unsigned];   // record blocks the case's minimizers map to
  int           block_read [longint unsigned];        // the one read whose minimizers map to the block, else -1
  int           header_beat [$];
  int           staged_rank [$];                      // place among the staged reads, -1 if too long
  int           read_partition [$];
  int           partition_offset;                     // first partition of the round robin, -1 until seen
  int           fetch_floor;                          // record requests the stream needs at least
  int           fetch_ceiling;

  string        test_name;
  string        case_dir;
  real          period_ns;
  int           read_beats;
  int           regs_count;
  int           expect_count;
  int           param_reads;
  int           param_scored;

  // EXPECTED RECORDS BY READ
  int           expect_first [$];
  int           expect_end   [$];
  int           expect_next  [$];
  int           read_of_id   [int unsigned];
  int           reads_done;
  int           beats_taken;
  int           current_read;

  // RUN STATE
  longint unsigned rng_state;
  int           cycle;
  int           errors;
  int           error_limit;
  int           last_progress;
  logic [31:0]  core_table_base;
  logic [4:0]   core_bucket_bits;

  bit           core_reset_hold;
  bit           core_low;                 // rst_n as driven
  int           core_reset_cycle;
  int           core_release_cycle;
  bit           rready_reported;
  bit           sweep_reported;

  bit           stream_enable;
  int           stream_index;
  int           stream_limit;
  bit           stream_holding;
  bit           stream_force;
  int           stream_gap_percent;
  bit           random_tkeep;
  bit           register_timing;        // wait states of register accesses are checked
  bit           waits_reported;

  int           chain_ready_percent;
  bit           chain_stretches;
  int           chain_hold_until;
  int           chain_open_until;
  bit           chain_valid_before;
  bit           chain_ready_before;
  logic [72:0]  chain_beat_before;

  int           ar_ready_percent;
  bit           ar_valid_before;
  bit           ar_ready_before;
  logic [58:0]  ar_before;
  int           ar_since;                 // cycle the held AR first appeared

  int           r_gap_percent;
  int           r_current;
  bit           r_holding;
  bit           r_stale;
  bit           access_open   [64];
  int           access_ready  [64];
  longint unsigned access_block [64];
  int           access_beats  [64];
  int           access_sent   [64];
  bit           access_error  [64];
  bit           access_record [64];
  logic [127:0] access_head   [64];      // beat 0 of a record, for the count and rest pointer
  bit           rest_owed  [64];         // record seen with n > 6, rest request not yet issued
  longint unsigned rest_block [64];
  int           rest_len   [64];
  int           rest_cycle [64];
  int           rest_ahead [64];         // record requests taken since the rest became owed
  int           rest_more  [64];         // blocks of the list after the owed burst
  int           page_splits;             // rest lists read in two bursts
  int           open_count;
  int           ar_taken;
  int           r_taken;
  int           record_requests;
  int           stale_ids  [$];
  int           stale_from;
  int           stale_sent;
  int           stale_taken;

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
    if (folder == "reset_core" || folder == "reset_apb") folder = "reset";
    if (folder == "far_links_stall") folder = "far_links";
    if (!file_exists({"tests/cases/top/", folder, "/reads.hex"})) folder = "basic";
    case_dir = {"tests/cases/top/", folder};
    if (!file_exists({case_dir, "/reads.hex"})) begin
      $display("BENCH FAIL no case files in %s", case_dir);
      $finish;
    end
    foreach (memory_mem[i]) memory_mem[i] = '0;
    foreach (regs_mem[i]) regs_mem[i] = '0;
    if (file_exists({case_dir, "/memory.hex"})) $readmemh({case_dir, "/memory.hex"}, memory_mem);
    if (file_exists({case_dir, "/regs.hex"})) $readmemh({case_dir, "/regs.hex"}, regs_mem);
    row = 0;
    while (row < MemoryDepth && memory_mem[row][295]) begin
      memory_row[longint'(memory_mem[row][293:256])] = row;
      row++;
    end
    regs_count = 0;
    while (regs_count < RegsDepth && regs_mem[regs_count][63]) regs_count++;
    $display("case %s: %0d memory blocks, %0d register writes", case_dir, row, regs_count);
  endtask

  // The reset case keeps the reads sent after the core reset in files with the suffix 2.
  task automatic load_stream(string suffix);
    int beat;
    int length;
    int body;

    foreach (read_mem[i]) read_mem[i] = '0;
    foreach (expect_mem[i]) expect_mem[i] = '0;
    foreach (param_mem[i]) param_mem[i] = '0;
    if (!file_exists({case_dir, "/reads", suffix, ".hex"})) suffix = "";
    $readmemh({case_dir, "/reads", suffix, ".hex"}, read_mem);
    $readmemh({case_dir, "/expect", suffix, ".hex"}, expect_mem);
    $readmemh({case_dir, "/params", suffix, ".hex"}, param_mem);
    read_beats = 0;
    while (read_beats < ReadDepth && read_mem[read_beats][65]) read_beats++;
    expect_count = 0;
    while (expect_count < ExpectDepth && expect_mem[expect_count][65]) expect_count++;
    param_reads = int'(param_mem[0]);
    param_scored = int'(param_mem[1]);

    // header positions follow from the lengths alone
    header_beat.delete();
    beat = 0;
    while (beat < read_beats) begin
      header_beat.push_back(beat);
      beat_kind[beat] = 2'd0;
      length = int'(read_mem[beat][55:32]);
      body = (length + 31) / 32;
      for (int i = 1; i <= body && beat + i < ReadDepth; i++)
        beat_kind[beat + i] = length > MaxStaged ? 2'd2 : 2'd1;
      beat += 1 + body;
    end
    if (beat != read_beats || header_beat.size() != param_reads)
      fail($sformatf("case %s: reads%s.hex holds %0d beats in %0d reads, params say %0d reads",
                     case_dir, suffix, read_beats, header_beat.size(), param_reads));
    build_expectations();
    find_buckets();
    $display("stream reads%s: %0d beats, %0d reads, %0d expected beats, %0d anchors scored",
             suffix, read_beats, param_reads, expect_count, param_scored);
  endtask

  function automatic void build_expectations();
    int first;
    int read;
    logic [31:0] id;
    expect_first.delete();
    expect_end.delete();
    expect_next.delete();
    read_of_id.delete();
    reads_done = 0;
    beats_taken = 0;
    current_read = -1;
    first = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (expect_mem[i][64] && expect_mem[i][63:62] == 2'd2) begin
        id = expect_mem[i][31:0];
        if (read_of_id.exists(id)) fail($sformatf("case %s: read id %h twice", case_dir, id));
        read = expect_first.size();
        read_of_id[id] = read;
        expect_first.push_back(first);
        expect_end.push_back(i + 1);
        expect_next.push_back(first);
        first = i + 1;
      end
    end
    if (first != expect_count || expect_first.size() != param_reads)
      fail($sformatf("case %s: expect.hex holds %0d reads and %0d loose beats, params say %0d",
                     case_dir, expect_first.size(), expect_count - first, param_reads));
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

  // Every record request must go to the bucket of some minimizer of the case, under the
  // configuration that the case writes before that read. A lookup of a bucket with positions,
  // or of a block in error, always reads the record. A lookup of an empty bucket reads it at
  // least once after each sweep, and later ones may end at the cache.
  function automatic void find_buckets();
    int first;
    int length;
    int k;
    int w;
    int chosen;
    int last_chosen;
    int staged;
    longint unsigned block;
    logic [255:0] record;
    bit          empty_seen [longint unsigned];
    logic [31:0] seed;
    logic [31:0] table_base;
    logic [4:0]  bucket_bits;
    logic [1:0]  base;
    logic [31:0] forward;
    logic [31:0] reverse;
    logic [31:0] mask;
    logic [31:0] bucket;
    logic [31:0] hashes [];
    bit          usable [];

    block_read.delete();
    staged_rank.delete();
    read_partition.delete();
    partition_offset = -1;
    fetch_floor = 0;
    fetch_ceiling = 0;
    staged = 0;
    foreach (header_beat[read]) begin
      staged_rank.push_back(-1);
      read_partition.push_back(-1);
      for (int i = 0; i < regs_count; i++)
        if (int'(regs_mem[i][47:40]) == read && read > 0
            && (regs_mem[i][39:32] == RegTableBase || regs_mem[i][39:32] == RegBucketBits))
          empty_seen.delete();
      seed = 32'h0000_0A0F;
      table_base = 32'd0;
      bucket_bits = 5'd24;
      for (int i = 0; i < regs_count; i++)
        if (int'(regs_mem[i][47:40]) <= read) begin
          if (regs_mem[i][39:32] == RegSeed) seed = regs_mem[i][31:0];
          if (regs_mem[i][39:32] == RegTableBase) table_base = regs_mem[i][31:0];
          if (regs_mem[i][39:32] == RegBucketBits) bucket_bits = regs_mem[i][4:0];
        end
      first = header_beat[read] + 1;
      length = int'(read_mem[header_beat[read]][55:32]);
      if (length > MaxStaged) continue;
      staged_rank[read] = staged++;
      k = clamp_seed(seed[4:0]);
      w = clamp_seed(seed[12:8]);
      mask = k == 16 ? 32'hFFFF_FFFF : (32'd1 << (2 * k)) - 1;
      hashes = new[length];
      usable = new[length];
      forward = '0;
      reverse = '0;
      for (int q = 0; q < length; q++) begin
        base = read_mem[first + q / 32][2 * (q % 32) +: 2];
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
          last_chosen = chosen;
          bucket = hashes[chosen] & ((32'd1 << bucket_bits) - 1);
          block = longint'(table_base) + longint'(bucket);
          minimizer_block[block] = 1'b1;
          if (!block_read.exists(block)) block_read[block] = read;
          else if (block_read[block] != read) block_read[block] = -1;
          record = block_data(block);
          if (block_error(block) || record[7:0] != 8'd0) begin
            fetch_floor++;
            fetch_ceiling++;
          end else begin
            if (!empty_seen.exists(block)) fetch_floor++;
            empty_seen[block] = 1'b1;
            fetch_ceiling++;
          end
        end
      end
    end
  endfunction

  // The first four staged reads after a core reset find every seq_ channel idle, so they go to
  // four partitions in round-robin order. Every read goes to a single partition.
  function automatic void check_partition(longint unsigned block, int partition);
    int read;
    int offset;
    if (!block_read.exists(block) || block_read[block] < 0) return;
    read = block_read[block];
    if (read_partition[read] >= 0 && read_partition[read] != partition)
      fail($sformatf("read %h looks up from partitions %0d and %0d", read_mem[header_beat[read]][31:0],
                     read_partition[read], partition));
    read_partition[read] = partition;
    if (staged_rank[read] < 0 || staged_rank[read] >= 4) return;
    offset = (partition - staged_rank[read]) & 3;
    if (partition_offset < 0) partition_offset = offset;
    else if (offset != partition_offset)
      fail($sformatf("read %h, staged read %0d since reset, looks up from partition %0d, round robin gives %0d",
                     read_mem[header_beat[read]][31:0], staged_rank[read], partition,
                     (partition_offset + staged_rank[read]) & 3));
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    /* verilator lint_off ZERODLY */
    forever #(period_ns / 2.0) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  initial begin
    #2.7;
    forever #5 pclk = ~pclk;
  end

  // MEMORY MODEL
  function automatic logic [255:0] block_data(longint unsigned block);
    if (!memory_row.exists(block)) return '0;
    return memory_mem[memory_row[block]][255:0];
  endfunction

  function automatic bit block_error(longint unsigned block);
    if (!memory_row.exists(block)) return 1'b0;
    return memory_mem[memory_row[block]][294];
  endfunction

  function automatic void open_access(int id, longint unsigned block, int beats, bit record);
    access_open[id] = 1'b1;
    access_block[id] = block;
    access_beats[id] = beats;
    access_sent[id] = 0;
    access_record[id] = record;
    access_ready[id] = cycle + 80 + random_below(41);
    access_error[id] = 1'b0;
    for (int b = 0; b < (beats + 1) / 2; b++)
      if (block_error(block + longint'(b))) access_error[id] = 1'b1;
    rest_owed[id] = 1'b0;
    open_count++;
  endfunction

  function automatic void close_access(int id);
    int n;
    access_open[id] = 1'b0;
    open_count--;
    if (access_error[id]) return;
    if (!access_record[id]) begin
      if (rest_more[id] > 0) begin
        page_splits++;
        owe_rest(id, access_block[id] + longint'(access_beats[id] / 2), rest_more[id]);
      end
      return;
    end
    n = int'(access_head[id][7:0]);
    if (n > MaxBucket) n = MaxBucket;
    if (n <= 6) return;
    owe_rest(id, longint'(access_head[id][63:32]), (n - 6 + 7) / 8);
  endfunction

  // A rest list is owed burst by burst, each ending at the list's end or at a 4 KB page.
  function automatic void owe_rest(int id, longint unsigned block, int blocks);
    int burst;
    burst = 128 - int'(block % 128);
    if (burst > blocks) burst = blocks;
    rest_owed[id] = 1'b1;
    rest_block[id] = block;
    rest_len[id] = 2 * burst - 1;
    rest_more[id] = blocks - burst;
    rest_cycle[id] = cycle;
    rest_ahead[id] = 0;
  endfunction

  // CHAIN STREAM
  function automatic void take_record_beat(logic [63:0] data, logic last);
    int read;
    logic [31:0] id;
    logic [65:0] expected;
    if (current_read == -1) begin
      id = data[31:0];
      if (!read_of_id.exists(id)) begin
        fail($sformatf("record for unknown read id %h: %h", id, data));
        current_read = -2;
      end else begin
        read = read_of_id[id];
        if (expect_next[read] >= expect_end[read]) begin
          fail($sformatf("record after the end of read %h: %h", id, data));
          current_read = -2;
        end else begin
          current_read = read;
        end
      end
    end
    if (current_read >= 0) begin
      read = current_read;
      expected = expect_mem[expect_next[read]];
      if (data !== expected[63:0] || last !== expected[64])
        fail($sformatf("read %h beat %0d: expected %h last %b, seen %h last %b",
                       expect_mem[expect_first[read]][31:0], expect_next[read] - expect_first[read],
                       expected[63:0], expected[64], data, last));
      expect_next[read]++;
      if (expect_next[read] == expect_end[read]) begin
        reads_done++;
        if (!last) current_read = -2;
      end
    end
    if (last) current_read = -1;
  endfunction

  task automatic chain_step();
    logic [72:0] beat;
    if (chain_stretches && cycle >= chain_open_until && cycle >= chain_hold_until) begin
      chain_hold_until = cycle + 500 + random_below(2500);
      chain_open_until = chain_hold_until + 50 + random_below(250);
    end
    m_chain_tready = cycle >= chain_hold_until && chance(chain_ready_percent);
    beat = {m_chain_tkeep, m_chain_tlast, m_chain_tdata};

    if (chain_valid_before && !chain_ready_before
        && (!m_chain_tvalid || beat !== chain_beat_before))
      fail($sformatf("m_chain_ beat withdrawn or changed before it was taken: %h then %h valid %b",
                     chain_beat_before, beat, m_chain_tvalid));
    if (m_chain_tvalid && m_chain_tkeep !== 8'hff)
      fail($sformatf("m_chain_tkeep %h", m_chain_tkeep));
    if (m_chain_tvalid && m_chain_tready) begin
      take_record_beat(m_chain_tdata, m_chain_tlast);
      beats_taken++;
      last_progress = cycle;
    end
    chain_valid_before = m_chain_tvalid;
    chain_ready_before = m_chain_tready;
    chain_beat_before = beat;
  endtask

  // READ STREAM
  task automatic stream_step();
    if (!stream_holding) begin
      s_read_tvalid = 1'b0;
      s_read_tdata = {random_word(), random_word()};
      s_read_tlast = 1'(random_word());
      s_read_tkeep = 8'(random_word());
      if (stream_enable && stream_index < stream_limit
          && (stream_force || !chance(stream_gap_percent))) begin
        s_read_tvalid = 1'b1;
        s_read_tdata = read_mem[stream_index][63:0];
        s_read_tlast = read_mem[stream_index][64];
        if (!random_tkeep) s_read_tkeep = 8'hff;
        stream_force = 1'b0;
      end
    end

    if (s_read_tvalid) begin
      if (beat_kind[stream_index] == 2'd2 && !s_read_tready)
        fail($sformatf("base beat %0d of a read too long to stage was not taken at once",
                       stream_index));
      if (s_read_tready) begin
        stream_index++;
        stream_holding = 1'b0;
        last_progress = cycle;
      end else begin
        stream_holding = 1'b1;
      end
    end
  endtask

  // INDEX PORT
  task automatic ar_step();
    logic [58:0] request;
    longint unsigned block;
    int id;
    bit rest;

    m_idx_arready = chance(ar_ready_percent);
    request = {m_idx_araddr, m_idx_arid, m_idx_arlen, m_idx_arsize, m_idx_arburst};
    if (ar_valid_before && !ar_ready_before && (!m_idx_arvalid || request !== ar_before))
      fail($sformatf("AR withdrawn or changed before it was taken: %h then %h valid %b", ar_before,
                     request, m_idx_arvalid));

    if (m_idx_arvalid) begin
      id = int'(m_idx_arid);
      block = longint'({24'd0, m_idx_araddr[39:5]});
      rest = rest_owed[id];
      if (!(ar_valid_before && !ar_ready_before)) begin
        ar_since = cycle;
        if (m_idx_arsize !== 3'd4) fail($sformatf("arsize %0d", m_idx_arsize));
        if (m_idx_arburst !== 2'd1) fail($sformatf("arburst %0d", m_idx_arburst));
        if (m_idx_araddr[4:0] !== 5'd0)
          fail($sformatf("araddr %h not 32-byte aligned", m_idx_araddr));
        if (int'(m_idx_araddr[11:0]) + 16 * (int'(m_idx_arlen) + 1) > 4096)
          fail($sformatf("ID %0d burst of %0d beats at %h crosses a 4 KB boundary", id,
                         int'(m_idx_arlen) + 1, m_idx_araddr));
        if (access_open[id]) fail($sformatf("AR on ID %0d while its access is open", id));
        if (rest) begin
          if (block != rest_block[id] || int'(m_idx_arlen) != rest_len[id])
            fail($sformatf("ID %0d rest request: expected block %h arlen %0d, seen %h arlen %0d",
                           id, rest_block[id], rest_len[id], block, m_idx_arlen));
        end else begin
          if (m_idx_arlen !== 8'd1)
            fail($sformatf("ID %0d record request with arlen %0d", id, m_idx_arlen));
          if (block < longint'(core_table_base)
              || block - longint'(core_table_base) >= (64'd1 << core_bucket_bits))
            fail($sformatf("ID %0d record request at block %h outside the table at %h with B %0d",
                           id, block, core_table_base, core_bucket_bits));
          else if (!minimizer_block.exists(block))
            fail($sformatf("ID %0d record request at block %h, the bucket of no minimizer", id,
                           block));
          else check_partition(block, id / 16);
          for (int other = 0; other < 64; other++)
            if (rest_owed[other] && rest_ahead[other] >= RestAhead)
              fail($sformatf("ID %0d record request ahead of the rest owed on ID %0d since %0d, after %0d others",
                             id, other, rest_cycle[other], rest_ahead[other]));
        end
      end
      if (m_idx_arready) begin
        ar_taken++;
        if (!rest) begin
          record_requests++;
          for (int other = 0; other < 64; other++)
            if (rest_owed[other]) rest_ahead[other]++;
        end
        open_access(id, block, int'(m_idx_arlen) + 1, !rest);
        last_progress = cycle;
      end
    end
    ar_valid_before = m_idx_arvalid;
    ar_ready_before = m_idx_arready;
    ar_before = request;
  endtask

  function automatic int choose_access();
    int pick;
    int ready_count;
    if (chance(r_gap_percent)) return -1;
    if (r_current >= 0 && access_open[r_current] && access_ready[r_current] <= cycle && chance(60))
      return r_current;
    pick = -1;
    ready_count = 0;
    for (int id = 0; id < 64; id++)
      if (access_open[id] && access_ready[id] <= cycle) begin
        ready_count++;
        if (random_below(ready_count) == 0) pick = id;
      end
    return pick;
  endfunction

  task automatic r_step();
    int id;
    int beat;
    logic [255:0] data;

    if (!r_holding) begin
      m_idx_rvalid = 1'b0;
      m_idx_rid = 6'(random_word());
      m_idx_rdata = {random_word(), random_word(), random_word(), random_word()};
      m_idx_rresp = 2'(random_word());
      m_idx_rlast = 1'(random_word());
      r_stale = 1'b0;
      if (stale_sent < stale_ids.size() && cycle >= stale_from) begin
        m_idx_rvalid = 1'b1;
        m_idx_rid = 6'(stale_ids[stale_sent]);
        m_idx_rlast = stale_sent == stale_ids.size() - 1;
        r_stale = 1'b1;
        stale_sent++;
      end else begin
        id = choose_access();
        if (id >= 0) begin
          beat = access_sent[id];
          data = block_data(access_block[id] + longint'(beat) / 2);
          m_idx_rvalid = 1'b1;
          m_idx_rid = 6'(id);
          m_idx_rdata = data[128 * (beat % 2) +: 128];
          if (access_error[id]) m_idx_rresp = chance(50) ? 2'd2 : 2'd3;
          else m_idx_rresp = chance(10) ? 2'd1 : 2'd0;
          m_idx_rlast = beat == access_beats[id] - 1;
          if (beat == 0) access_head[id] = m_idx_rdata;
          r_current = id;
        end
      end
    end

    if (m_idx_rvalid) begin
      if (m_idx_rready) begin
        r_taken++;
        r_holding = 1'b0;
        last_progress = cycle;
        if (r_stale) begin
          stale_taken++;
        end else begin
          id = int'(m_idx_rid);
          access_sent[id]++;
          if (access_sent[id] == access_beats[id]) close_access(id);
        end
      end else begin
        r_holding = 1'b1;
      end
    end
  endtask

  // VALIDS IN RESET
  // Sampled at every clk edge and every 20 ps in between while rst_n is low.
  bit valid_watch;
  bit valid_reported;                     // one failure is printed for each fall of rst_n
  real reset_fall_ns;

  task automatic check_valids_low(string moment);
    if ((m_idx_arvalid !== 1'b0 || m_chain_tvalid !== 1'b0) && !valid_reported) begin
      fail($sformatf("%s %0.3f ns after rst_n fell: m_idx_arvalid %b m_chain_tvalid %b", moment,
                     $realtime - reset_fall_ns, m_idx_arvalid, m_chain_tvalid));
      valid_reported = 1'b1;
    end
  endtask

  always @(negedge rst_n) reset_fall_ns = $realtime;

  always @(clk) begin
    if (valid_watch && !rst_n) check_valids_low(clk ? "rising edge" : "falling edge");
  end

  initial begin
    forever begin
      wait (valid_watch && !rst_n);
      #0.02;
      if (valid_watch && !rst_n) check_valids_low("between edges");
    end
  end

  // CORE CYCLE
  task automatic discard_traffic();
    stale_ids.delete();
    for (int id = 0; id < 64; id++) begin
      if (access_open[id] && stale_ids.size() < 4) stale_ids.push_back(id);
      access_open[id] = 1'b0;
      rest_owed[id] = 1'b0;
    end
    while (stale_ids.size() < 3) stale_ids.push_back(random_below(64));
    open_count = 0;
    record_requests = 0;
    stale_sent = 0;
    r_holding = 1'b0;
    r_current = -1;
    stream_holding = 1'b0;
    current_read = -1;
    chain_valid_before = 1'b0;
    ar_valid_before = 1'b0;
  endtask

  task automatic drive_idle();
    s_read_tvalid = 1'b0;
    m_chain_tready = 1'b0;
    m_idx_arready = 1'b0;
    m_idx_rvalid = 1'b0;
  endtask

  task automatic core_step();
    int since;

    if (core_reset_hold && !core_low) begin
      core_low = 1'b1;
      core_reset_cycle = cycle;
      discard_traffic();
    end else if (!core_reset_hold && core_low) begin
      core_low = 1'b0;
      core_release_cycle = cycle;
      stream_index = 0;
      stream_force = 1'b1;
      stale_from = cycle + 12;
      rready_reported = 1'b0;
      sweep_reported = 1'b0;
    end
    rst_n = !core_low;

    if (core_low) begin
      if (cycle - core_reset_cycle >= ResetGrace) begin
        if (s_read_tready) fail("s_read_tready high during core reset");
        if (m_chain_tvalid) fail("m_chain_tvalid high during core reset");
        if (m_idx_arvalid) fail("m_idx_arvalid high during core reset");
        if (m_idx_rready) fail("m_idx_rready high during core reset");
      end
      drive_idle();
      return;
    end

    since = cycle - core_release_cycle;
    if (since == 0) begin
      drive_idle();
      return;
    end
    if (since < SweepCycles && s_read_tready && !sweep_reported) begin
      fail($sformatf("s_read_tready high %0d cycles after reset, before a %0d-cycle sweep can end",
                     since, SweepCycles));
      sweep_reported = 1'b1;
    end
    if (since >= ReadyDelay && !m_idx_rready && !rready_reported) begin
      fail("m_idx_rready low outside reset");
      rready_reported = 1'b1;
    end

    chain_step();
    stream_step();
    ar_step();
    r_step();
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #0.1;
      cycle++;
      core_step();
      if (cycle - last_progress > StallLimit) begin
        $display("BENCH FAIL cycle %0d: no progress for %0d cycles", cycle, StallLimit);
        $display("  %0d of %0d reads done, beat %0d of %0d sent, %0d accesses open", reads_done,
                 param_reads, stream_index, read_beats, open_count);
        $display("  %0d AR and %0d R beats taken", ar_taken, r_taken);
        for (int read = 0, shown = 0; read < expect_first.size() && shown < 4; read++)
          if (expect_next[read] < expect_end[read]) begin
            $display("  read %h: %0d of %0d beats seen", expect_mem[expect_end[read] - 1][31:0],
                     expect_next[read] - expect_first[read], expect_end[read] - expect_first[read]);
            shown++;
          end
        $finish;
      end
    end
  end

  // APB MASTER
  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int waits);
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random_word();
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    #0.1;
    waits = 0;
    while (!apb_pready && waits <= ApbTimeout) begin
      @(posedge pclk);
      #0.2;
      waits++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (waits > ApbTimeout) begin
      if (write) fail($sformatf("APB write of %h never completed", address));
      else fail($sformatf("APB read of %h never completed", address));
      error = 1'b1;
    end
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(random_word());
    apb_paddr = 8'(random_word());
    apb_pwdata = random_word();
  endtask

  task automatic check_read(logic [7:0] address, logic [31:0] expected, bit zero_wait);
    logic [31:0] value;
    bit error;
    int waits;
    apb_access(1'b0, address, '0, value, error, waits);
    if (waits > ApbTimeout) return;
    if (error) fail($sformatf("read of %h: PSLVERR", address));
    if (value !== expected)
      fail($sformatf("read of %h: expected %h, seen %h", address, expected, value));
    if (zero_wait && register_timing && waits != 1 && !waits_reported) begin
      fail($sformatf("read of %h took %0d wait states, the register block answers it alone after one",
                     address, waits));
      waits_reported = 1'b1;
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    bit error;
    int waits;
    apb_access(1'b0, address, '0, value, error, waits);
    if (error && waits <= ApbTimeout) fail($sformatf("read of %h: PSLVERR", address));
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int waits;
    apb_access(1'b1, address, data, unused, error, waits);
    if (error && waits <= ApbTimeout) fail($sformatf("write of %h to %h: PSLVERR", data, address));
    check_read(address, data, 1'b1);
    if (address == RegTableBase) core_table_base = data;
    if (address == RegBucketBits) core_bucket_bits = data[4:0];
  endtask

  task automatic wait_engine_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(RegStatus, status);
      if (status[31:3] != 0) fail($sformatf("STATUS %h has reserved bits set", status));
      polls++;
      if (polls > 200) begin
        fail($sformatf("engine never idle, STATUS %h", status));
        return;
      end
    end while (status != 32'h2);
  endtask

  task automatic check_defaults();
    check_read(RegId, IdValue, 1'b1);
    check_read(RegSeed, 32'h0000_0A0F, 1'b1);
    check_read(RegChain0, 32'h01F4_1388, 1'b1);
    check_read(RegChain1, 32'h0028_2619, 1'b1);
    check_read(RegTableBase, 32'h0000_0000, 1'b1);
    check_read(RegBucketBits, 32'd24, 1'b1);
  endtask

  // TEST STEPS
  task automatic apply_writes(int read_number);
    logic [7:0] address;
    for (int i = 0; i < regs_count; i++) begin
      if (int'(regs_mem[i][47:40]) != read_number) continue;
      address = regs_mem[i][39:32];
      if (address == RegTableBase || address == RegBucketBits) begin
        while (reads_done < count_started()) @(posedge clk);
        wait_engine_idle();
      end
      write_register(address, regs_mem[i][31:0]);
    end
  endtask

  function automatic int count_started();
    int started;
    started = 0;
    foreach (header_beat[read]) if (header_beat[read] < stream_index) started++;
    return started;
  endfunction

  task automatic start_engine();
    logic [31:0] status;
    core_reset_hold = 1'b1;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #0.1;
    presetn = 1'b1;
    core_reset_hold = 1'b0;
    wait (!core_low);
    repeat (4) @(posedge pclk);
    check_defaults();
    read_register(RegStatus, status);
    if (cycle - core_release_cycle < SweepCycles - 100 && !status[2])
      fail($sformatf("STATUS %h %0d cycles after reset shows no sweep", status,
                     cycle - core_release_cycle));
    check_read(RegReads, 0, 1'b0);
    check_read(RegAnchors, 0, 1'b0);
    apply_writes(0);
  endtask

  task automatic send_reads();
    stream_enable = 1'b1;
    for (int read = 1; read < header_beat.size(); read++) begin
      if (!has_writes(read)) continue;
      stream_limit = header_beat[read];
      while (stream_index < stream_limit) @(posedge clk);
      apply_writes(read);
    end
    stream_limit = read_beats;
  endtask

  function automatic bit has_writes(int read);
    for (int i = 0; i < regs_count; i++) if (int'(regs_mem[i][47:40]) == read) return 1'b1;
    return 1'b0;
  endfunction

  task automatic finish_reads();
    while (reads_done < header_beat.size()) @(posedge clk);
    $display("all reads done at cycle %0d: %0d AR and %0d R beats taken", cycle, ar_taken, r_taken);
    repeat (300) @(posedge clk);
    check_read(RegReads, param_reads, 1'b0);
    check_read(RegAnchors, param_scored, 1'b0);
    check_read(RegStatus, 32'h2, 1'b0);
    if (stale_taken != stale_ids.size())
      fail($sformatf("%0d of %0d stale R beats taken", stale_taken, stale_ids.size()));
    if (record_requests < fetch_floor || record_requests > fetch_ceiling)
      fail($sformatf("%0d record requests on AR, the lookups of the case need %0d to %0d",
                     record_requests, fetch_floor, fetch_ceiling));
  endtask

  task automatic wait_mid_traffic();
    while (!(open_count >= 1 && beats_taken >= 1) && reads_done < header_beat.size())
      @(posedge clk);
    if (reads_done == header_beat.size())
      $display("note: no cycle had lookups and records in flight, reset after the last read");
    $display("reset point at cycle %0d: %0d reads done, %0d record beats taken, %0d accesses open",
             cycle, reads_done, beats_taken, open_count);
  endtask

  // RUNS
  // A workload case lists its index accesses (entry 4 of params.hex), and the anchors per access
  // that it states must be what the index port carried.
  task automatic run_workload(string prefix);
    logic [31:0] value;
    logic [31:0] first_value;
    logic [31:0] previous;
    int first_cycle;
    int poll_start;
    bit changed;

    stream_gap_percent = 0;
    chain_ready_percent = 100;
    ar_ready_percent = 100;
    r_gap_percent = 0;
    start_engine();
    send_reads();

    changed = 1'b0;
    previous = 0;
    first_value = 0;
    first_cycle = 0;
    forever begin
      poll_start = cycle;
      read_register(RegAnchors, value);
      if (value < previous) fail($sformatf("ANCHORS fell from %0d to %0d", previous, value));
      if (value > param_scored) fail($sformatf("ANCHORS %0d above the %0d of the case", value,
                                               param_scored));
      previous = value;
      if (!changed && value != 0) begin
        changed = 1'b1;
        first_value = value;
        first_cycle = cycle;
      end
      if (value >= param_scored) break;
      if (reads_done == header_beat.size() && cycle - last_progress > 2000) begin
        fail($sformatf("ANCHORS stays at %0d after the last record, the case scores %0d", value,
                       param_scored));
        break;
      end
      while (cycle < poll_start + 100) @(posedge clk);
    end
    if (cycle > first_cycle && value > first_value)
      $display("FIGURE %sanchors_per_kcycle %0d", prefix,
               (longint'(value) - longint'(first_value)) * 1000
               / (longint'(cycle) - longint'(first_cycle)));
    else fail("ANCHORS reached its final count in a single poll, no window to measure");
    if (prefix == "") $display("FIGURE lanes %0d", Lanes);
    finish_reads();
    if (ar_taken != int'(param_mem[4]))
      fail($sformatf("%0d index accesses for %0d anchors, the case states %0d", ar_taken,
                     param_scored, param_mem[4]));
    else if (ar_taken > 0) $display("FIGURE %sanchors_per_100_accesses %0d", prefix,
                  (longint'(param_scored) * 100 + longint'(ar_taken) / 2) / longint'(ar_taken));
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    int waits;
    int done_before;

    start_engine();

    // busy engine: the first read is held after its first base beat
    stream_enable = 1'b1;
    stream_limit = header_beat.size() > 1 ? header_beat[1] : read_beats;
    if (stream_limit > 2) stream_limit = 2;
    while (stream_index < stream_limit) @(posedge clk);
    done_before = reads_done;
    read_register(RegStatus, value);
    if (value[1]) fail($sformatf("STATUS %h shows the engine idle with half a read taken", value));
    apb_access(1'b1, RegTableBase, core_table_base ^ 32'h0000_0100, unused, error, waits);
    if (!error) fail("TABLE_BASE write while busy completed without PSLVERR");
    check_read(RegTableBase, core_table_base, 1'b1);
    apb_access(1'b1, RegBucketBits, 32'd20, unused, error, waits);
    if (!error) fail("BUCKET_BITS write while busy completed without PSLVERR");
    check_read(RegBucketBits, 32'(core_bucket_bits), 1'b1);
    if (reads_done != done_before) fail("a read completed while its bases were held back");

    // identifier and addressing
    check_read(RegId, IdValue, 1'b1);
    check_read(RegId | 8'h03, IdValue, 1'b1);
    apb_access(1'b0, 8'h24, '0, value, error, waits);
    if (!error || value != 0) fail($sformatf("unlisted 24: PSLVERR %b data %h", error, value));
    apb_access(1'b0, 8'hFC, '0, value, error, waits);
    if (!error || value != 0) fail($sformatf("unlisted FC: PSLVERR %b data %h", error, value));

    send_reads();
    finish_reads();
  endtask

  task automatic run_reset_core();
    logic [31:0] seed;
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    int waits;

    start_engine();
    send_reads();
    wait_mid_traffic();
    read_register(RegSeed, seed);

    core_reset_hold = 1'b1;
    wait (core_low);
    repeat (4) @(posedge pclk);
    apb_access(1'b1, RegSeed, seed ^ 32'h0000_0101, unused, error, waits);
    if (!error || waits != 1)
      fail($sformatf("SEED write in core reset: PSLVERR %b after %0d wait states", error, waits));
    apb_access(1'b0, RegStatus, '0, value, error, waits);
    if (error || waits != 1 || value != 32'h1)
      fail($sformatf("STATUS in core reset: %h PSLVERR %b after %0d wait states", value, error,
                     waits));
    apb_access(1'b0, RegReads, '0, value, error, waits);
    if (!error || waits != 1)
      fail($sformatf("READS in core reset: PSLVERR %b after %0d wait states", error, waits));
    while (cycle - core_reset_cycle < 150) @(posedge clk);

    load_stream("2");
    stream_limit = read_beats;
    core_reset_hold = 1'b0;
    wait (!core_low);
    check_read(RegSeed, seed, 1'b1);
    finish_reads();
  endtask

  task automatic run_reset_apb();
    logic [31:0] value;
    int seen_before;
    int waits;

    start_engine();
    send_reads();
    wait_mid_traffic();

    // APB reset in the middle of a counter read
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = RegReads;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    #0.1;
    waits = 0;
    while (!apb_pready && waits < 2) begin
      @(posedge pclk);
      #0.2;
      waits++;
    end
    if (apb_pready) $display("note: the READS read completed before the APB reset");
    @(posedge pclk);
    #0.1;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (5) @(posedge pclk);
    #0.1;
    presetn = 1'b1;

    seen_before = reads_done;
    read_register(RegReads, value);
    if (int'(value) < seen_before || int'(value) > reads_done + 24)
      fail($sformatf("READS %0d after the APB reset, %0d to %0d reads seen", value, seen_before,
                     reads_done));
    check_defaults();
    finish_reads();
  endtask

  task automatic run_plain();
    start_engine();
    send_reads();
    finish_reads();
  endtask

  task automatic run_rest_pages();
    run_plain();
    if (page_splits == 0) fail("no rest list was read in two bursts across a 4 KB page");
  endtask

  // The chain stream is held until the staging table is full. The header of the read before
  // the case's register writes is then accepted, and the writes are made while it waits. The
  // case's reads are short, so that the ring has room and only the table holds a header back.
  task automatic run_held_header();
    int held;
    int taken;

    held = -1;
    for (int i = 0; i < regs_count; i++)
      if (int'(regs_mem[i][47:40]) > 0 && held < 0) held = int'(regs_mem[i][47:40]) - 1;
    if (held < 1 || held + 1 >= header_beat.size()) begin
      fail("the case has no register write between two of its reads");
      return;
    end

    stream_gap_percent = 0;
    chain_ready_percent = 0;
    start_engine();

    // up to the last beat of the held read, until the stream stops
    stream_enable = 1'b1;
    stream_limit = header_beat[held + 1];
    do begin
      taken = stream_index;
      repeat (HeldQuiet) @(posedge clk);
    end while (stream_index != taken && stream_index < stream_limit);
    if (stream_index <= header_beat[held] || stream_index >= stream_limit) begin
      fail($sformatf("the stream stopped at beat %0d, the header of read %0d is beat %0d and the next header %0d",
                     stream_index, held, header_beat[held], stream_limit));
      return;
    end
    $display("header of read %0d accepted, stream held at beat %0d from cycle %0d", held,
             stream_index, cycle - HeldQuiet);

    apply_writes(held + 1);
    chain_ready_percent = 100;
    stream_limit = read_beats;
    finish_reads();
  endtask

  // Each round holds both readies low until both valids are 1, then drops rst_n at its own
  // phase of clk for three pclk periods. The valids are watched while rst_n is low.
  task automatic run_reset_valid();
    real phases [5] = '{0.0, 0.2, 0.45, 0.7, 0.9};
    int since;

    start_engine();
    foreach (phases[round]) begin
      ar_ready_percent = 0;
      chain_ready_percent = 0;
      stream_enable = 1'b1;
      stream_limit = read_beats;
      since = cycle;
      while (!(m_idx_arvalid && m_chain_tvalid) && cycle - since < SweepCycles + 3000)
        @(posedge clk);
      if (!(m_idx_arvalid && m_chain_tvalid)) begin
        fail($sformatf("round %0d: m_idx_arvalid %b and m_chain_tvalid %b after %0d cycles", round,
                       m_idx_arvalid, m_chain_tvalid, cycle - since));
        return;
      end

      // each reset brings its own stale R beats
      if (stale_taken != stale_ids.size())
        fail($sformatf("round %0d: %0d of %0d stale R beats taken", round, stale_taken,
                       stale_ids.size()));
      stale_taken = 0;

      @(posedge clk);
      #(phases[round] * period_ns);
      valid_reported = 1'b0;
      valid_watch = 1'b1;
      core_reset_hold = 1'b1;
      rst_n = 1'b0;
      #30;
      core_reset_hold = 1'b0;
      wait (!core_low);
      valid_watch = 1'b0;
      load_stream("");
    end

    // the engine works after the last reset
    ar_ready_percent = 60;
    chain_ready_percent = 70;
    stream_limit = read_beats;
    finish_reads();
  endtask

  // TEST SEQUENCE
  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 10;
    if (!$value$plusargs("seed=%d", seed)) seed = 32'h5CE0_0002;
    rng_state = {32'h9E37_79B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
    void'(random_word());
    cycle = 0;
    errors = 0;
    last_progress = 0;
    core_reset_hold = 1'b1;
    core_low = 1'b1;
    core_reset_cycle = 0;
    core_release_cycle = 0;
    core_table_base = 32'd0;
    core_bucket_bits = 5'd24;
    stream_enable = 1'b0;
    stream_index = 0;
    stream_limit = 0;
    stream_gap_percent = 20;
    random_tkeep = 1'b0;
    register_timing = test_name == "regs" || test_name == "reset_core" || test_name == "reset_apb";
    chain_ready_percent = 70;
    chain_stretches = 1'b0;
    chain_hold_until = 0;
    chain_open_until = 0;
    ar_ready_percent = 60;
    r_gap_percent = 10;
    stale_from = 0;
    stale_sent = 0;
    stale_taken = 0;
    ar_taken = 0;
    r_taken = 0;
    page_splits = 0;
    discard_traffic();
    stale_ids.delete();

    load_index();
    load_stream("");

    case (test_name)
      "workload": run_workload("");
      "sparse": run_workload("sparse_");
      "regs": run_regs();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "rest_pages": run_rest_pages();
      "held_header": run_held_header();
      "reset_valid": run_reset_valid();
      "backpressure": begin
        chain_stretches = 1'b1;
        chain_ready_percent = 50;
        run_plain();
      end
      "collide": begin
        stream_gap_percent = 0;
        run_plain();
      end
      "basic": begin
        random_tkeep = 1'b1;
        run_plain();
      end
      "far_links": begin
        ar_ready_percent = 100;
        r_gap_percent = 0;
        run_plain();
      end
      default: run_plain();
    endcase

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    int unsigned limit;
    if (!$value$plusargs("cycle_limit=%d", limit)) limit = 1_000_000;
    wait (cycle >= int'(limit));
    $display("BENCH FAIL watchdog: %0d cycles without finishing", limit);
    $finish;
  end

endmodule

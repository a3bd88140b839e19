// Top level of the seed-and-chain engine with its four partitions.
module sce_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // READ STREAM
  input  logic [63:0] s_read_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_read_tkeep,
  input  logic        s_read_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_read_tvalid,
  output logic        s_read_tready,

  // CHAIN STREAM
  output logic [63:0] m_chain_tdata,
  output logic [7:0]  m_chain_tkeep,
  output logic        m_chain_tlast,
  output logic        m_chain_tvalid,
  input  logic        m_chain_tready,

  // INDEX PORT
  output logic [39:0] m_idx_araddr,
  output logic [5:0]  m_idx_arid,
  output logic [7:0]  m_idx_arlen,
  output logic [2:0]  m_idx_arsize,
  output logic [1:0]  m_idx_arburst,
  output logic        m_idx_arvalid,
  input  logic        m_idx_arready,
  input  logic [127:0] m_idx_rdata,
  input  logic [5:0]  m_idx_rid,
  input  logic [1:0]  m_idx_rresp,
  input  logic        m_idx_rlast,
  input  logic        m_idx_rvalid,
  output logic        m_idx_rready,

  // APB
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  // RESETS
  logic       core_rst_n;
  logic       core_up_pclk;
  logic       apb_rst_n;
  logic [3:0] part_rst_n;
  logic       startup_done;

  sce_top_reset u_reset (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .core_up_pclk(core_up_pclk),
    .apb_rst_n   (apb_rst_n),
    .part_rst_n  (part_rst_n),
    .startup_done(startup_done)
  );

  // REGISTERS
  logic        request;
  logic [1:0]  request_op;
  logic [3:0]  request_index;
  logic [31:0] request_data;
  logic [9:0]  image_seed;
  logic [25:0] image_chain0;
  logic [28:0] image_chain1;
  logic [31:0] image_table_base;
  logic [4:0]  image_bucket_bits;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  sce_top_regs u_regs (
    .pclk             (pclk),
    .rst_n            (apb_rst_n),
    .core_up          (core_up_pclk),
    .apb_paddr        (apb_paddr[7:2]),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .request          (request),
    .request_op       (request_op),
    .request_index    (request_index),
    .request_data     (request_data),
    .image_seed       (image_seed),
    .image_chain0     (image_chain0),
    .image_chain1     (image_chain1),
    .image_table_base (image_table_base),
    .image_bucket_bits(image_bucket_bits),
    .acknowledge      (acknowledge),
    .response_error   (response_error),
    .response_data    (response_data)
  );

  logic        engine_quiet;
  logic        sweep_busy;
  logic        sweep_start;
  logic        sweep_starting;
  logic [31:0] reads;
  logic [31:0] anchors;
  logic        counters_settled;
  logic [4:0]  cfg_k;
  logic [4:0]  cfg_w;
  logic [15:0] cfg_max_dist;
  logic [9:0]  cfg_band;
  logic [5:0]  cfg_max_skip;
  logic [7:0]  cfg_gap_scale;
  logic [14:0] cfg_min_score;
  logic [31:0] table_base;
  logic [4:0]  bucket_bits;

  sce_top_handshake u_handshake (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .apb_rst_n        (apb_rst_n),
    .request          (request),
    .request_op       (request_op),
    .request_index    (request_index),
    .request_data     (request_data),
    .image_seed       (image_seed),
    .image_chain0     (image_chain0),
    .image_chain1     (image_chain1),
    .image_table_base (image_table_base),
    .image_bucket_bits(image_bucket_bits),
    .acknowledge      (acknowledge),
    .response_error   (response_error),
    .response_data    (response_data),
    .engine_quiet     (engine_quiet),
    .sweep_busy       (sweep_busy),
    .reads            (reads),
    .anchors          (anchors),
    .counters_settled (counters_settled),
    .cfg_k            (cfg_k),
    .cfg_w            (cfg_w),
    .cfg_max_dist     (cfg_max_dist),
    .cfg_band         (cfg_band),
    .cfg_max_skip     (cfg_max_skip),
    .cfg_gap_scale    (cfg_gap_scale),
    .cfg_min_score    (cfg_min_score),
    .table_base       (table_base),
    .bucket_bits      (bucket_bits),
    .sweep_start      (sweep_start),
    .sweep_starting   (sweep_starting)
  );

  // READ INTAKE
  logic         intake_run;
  logic         table_room;
  logic [9:0]   free_pointer;
  logic         header_load;
  logic [31:0]  header_id;
  logic [14:0]  header_length;
  logic [64:0]  read_config;
  logic [64:0]  header_config;
  logic [8:0]   alloc_word;
  logic         word_write;
  logic [8:0]   word_address;
  logic [255:0] word_data;
  logic         read_staged;
  logic [9:0]   read_end;
  logic         long_valid;
  logic [31:0]  long_id;
  logic         long_taken;

  // tready stays low from the cycle that starts a sweep until the sweep ends.
  assign intake_run = startup_done && !sweep_busy && !sweep_start && !sweep_starting;
  assign read_config = {cfg_min_score, cfg_gap_scale, cfg_max_skip, cfg_band, cfg_max_dist, cfg_w, cfg_k};

  sce_top_intake u_intake (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .run          (intake_run),
    .read_config  (read_config),
    .s_read_tdata (s_read_tdata),
    .s_read_tvalid(s_read_tvalid),
    .s_read_tready(s_read_tready),
    .table_room   (table_room),
    .free_pointer (free_pointer),
    .header_load  (header_load),
    .header_id    (header_id),
    .header_length(header_length),
    .header_config(header_config),
    .alloc_word   (alloc_word),
    .word_write   (word_write),
    .word_address (word_address),
    .word_data    (word_data),
    .read_staged  (read_staged),
    .read_end     (read_end),
    .long_valid   (long_valid),
    .long_id      (long_id),
    .long_taken   (long_taken)
  );

  // STAGING
  logic         staged_valid;
  logic [2:0]   staged_entry;
  logic [63:0]  staged_header0;
  logic [63:0]  staged_header1;
  logic [14:0]  staged_length;
  logic [8:0]   staged_start;
  logic         dispatch_take;
  logic [7:0]   read_done;
  logic         table_empty;
  logic [3:0]   read_request;
  logic [35:0]  read_word;
  logic [7:0]   read_lane;
  logic [3:0]   read_last;
  logic [3:0]   read_grant;
  logic [1:0]   bank_valid;
  logic [3:0]   bank_stream;
  logic [1:0]   bank_last;
  logic [127:0] bank_data;

  sce_top_staging u_staging (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .cfg_k         (header_config[4:0]),
    .cfg_w         (header_config[9:5]),
    .cfg_max_dist  (header_config[25:10]),
    .cfg_band      (header_config[35:26]),
    .cfg_max_skip  (header_config[41:36]),
    .cfg_gap_scale (header_config[49:42]),
    .cfg_min_score (header_config[64:50]),
    .header_load   (header_load),
    .header_id     (header_id),
    .header_length (header_length),
    .alloc_word    (alloc_word),
    .word_write    (word_write),
    .word_address  (word_address),
    .word_data     (word_data),
    .read_staged   (read_staged),
    .read_end      (read_end),
    .table_room    (table_room),
    .free_pointer  (free_pointer),
    .staged_valid  (staged_valid),
    .staged_entry  (staged_entry),
    .staged_header0(staged_header0),
    .staged_header1(staged_header1),
    .staged_length (staged_length),
    .staged_start  (staged_start),
    .dispatch_take (dispatch_take),
    .read_done     (read_done),
    .table_empty   (table_empty),
    .read_request  (read_request),
    .read_word     (read_word),
    .read_lane     (read_lane),
    .read_last     (read_last),
    .read_grant    (read_grant),
    .bank_valid    (bank_valid),
    .bank_stream   (bank_stream),
    .bank_last     (bank_last),
    .bank_data     (bank_data)
  );

  // DISPATCH
  logic [3:0]   seq_valid;
  logic [255:0] seq_data;
  logic [3:0]   seq_hdr;
  logic [3:0]   seq_last;
  logic [3:0]   seq_credit;
  logic         dispatch_quiet;

  sce_top_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .startup_done  (startup_done),
    .staged_valid  (staged_valid),
    .staged_entry  (staged_entry),
    .staged_header0(staged_header0),
    .staged_header1(staged_header1),
    .staged_length (staged_length),
    .staged_start  (staged_start),
    .dispatch_take (dispatch_take),
    .read_done     (read_done),
    .read_request  (read_request),
    .read_word     (read_word),
    .read_lane     (read_lane),
    .read_last     (read_last),
    .read_grant    (read_grant),
    .bank_valid    (bank_valid),
    .bank_stream   (bank_stream),
    .bank_last     (bank_last),
    .bank_data     (bank_data),
    .seq_valid     (seq_valid),
    .seq_data      (seq_data),
    .seq_hdr       (seq_hdr),
    .seq_last      (seq_last),
    .seq_credit    (seq_credit),
    .quiet         (dispatch_quiet)
  );

  // CHAIN MERGE
  logic [3:0]   chn_valid;
  logic [255:0] chn_data;
  logic [3:0]   chn_last;
  logic [3:0]   chn_credit;
  logic         read_sent;
  logic         merge_quiet;
  logic         chain_valid;

  sce_top_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .chn_valid     (chn_valid),
    .chn_data      (chn_data),
    .chn_last      (chn_last),
    .chn_credit    (chn_credit),
    .long_valid    (long_valid),
    .long_id       (long_id),
    .long_taken    (long_taken),
    .m_chain_tdata (m_chain_tdata),
    .m_chain_tlast (m_chain_tlast),
    .m_chain_tvalid(chain_valid),
    .m_chain_tready(m_chain_tready),
    .read_sent     (read_sent),
    .quiet         (merge_quiet)
  );

  assign m_chain_tkeep = 8'hff;

  // COUNTERS
  logic [3:0] sts_anchor;

  sce_top_counter u_counter (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .read_sent (read_sent),
    .sts_anchor(sts_anchor),
    .reads     (reads),
    .anchors   (anchors),
    .settled   (counters_settled)
  );

  // LOOKUP
  logic [3:0]   lkq_valid;
  logic [15:0]  lkq_tag;
  logic [127:0] lkq_hash;
  logic [3:0]   lkq_credit;
  logic [3:0]   lkr_valid;
  logic [15:0]  lkr_tag;
  logic [11:0]  lkr_count;
  logic [511:0] lkr_pos;
  logic [3:0]   lkr_last;
  logic [7:0]   lkr_status;
  logic         lookup_idle;
  logic         index_valid;

  logic [3:0]   part_lkq_valid;
  logic [15:0]  part_lkq_tag;
  logic [127:0] part_lkq_hash;
  logic [3:0]   part_lkq_credit;
  logic [3:0]   part_lkr_valid;
  logic [15:0]  part_lkr_tag;
  logic [11:0]  part_lkr_count;
  logic [511:0] part_lkr_pos;
  logic [3:0]   part_lkr_last;
  logic [7:0]   part_lkr_status;

  sce_top_lookup u_lookup (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .lkq_valid    (lkq_valid),
    .lkq_tag      (lkq_tag),
    .lkq_hash     (lkq_hash),
    .lkq_credit   (lkq_credit),
    .lkr_valid    (lkr_valid),
    .lkr_tag      (lkr_tag),
    .lkr_count    (lkr_count),
    .lkr_pos      (lkr_pos),
    .lkr_last     (lkr_last),
    .lkr_status   (lkr_status),
    .m_idx_araddr (m_idx_araddr),
    .m_idx_arid   (m_idx_arid),
    .m_idx_arlen  (m_idx_arlen),
    .m_idx_arsize (m_idx_arsize),
    .m_idx_arburst(m_idx_arburst),
    .m_idx_arvalid(index_valid),
    .m_idx_arready(m_idx_arready),
    .m_idx_rdata  (m_idx_rdata),
    .m_idx_rid    (m_idx_rid),
    .m_idx_rresp  (m_idx_rresp),
    .m_idx_rlast  (m_idx_rlast),
    .m_idx_rvalid (m_idx_rvalid),
    .m_idx_rready (m_idx_rready),
    .table_base   (table_base),
    .bucket_bits  (bucket_bits),
    .sweep_start  (sweep_start),
    .sweep_busy   (sweep_busy),
    .idle         (lookup_idle)
  );

  // AXI VALIDS
  // Both valids fall with rst_n itself, since their flops clear only at the
  // third edge, when the synchronized reset has reached them.
  assign m_idx_arvalid = index_valid && rst_n;
  assign m_chain_tvalid = chain_valid && rst_n;

  // PARTITION BOUNDARY
  // The partitions' pins are up to about 200 um away, so every lookup signal
  // is registered here in both directions.
  logic [3:0] sts_idle;
  logic [3:0] part_sts_idle;
  logic [3:0] part_sts_anchor;

  for (genvar partition = 0; partition < 4; partition++) begin : g_boundary
    logic request_clk;
    logic result_clk;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        lkq_valid[partition] <= 1'b0;
        part_lkq_credit[partition] <= 1'b0;
        part_lkr_valid[partition] <= 1'b0;
      end else begin
        lkq_valid[partition] <= part_lkq_valid[partition];
        part_lkq_credit[partition] <= lkq_credit[partition];
        part_lkr_valid[partition] <= lkr_valid[partition];
      end
    end

    sce_clock_gate u_request_gate (
      .clk        (clk),
      .enable     (part_lkq_valid[partition]),
      .test_enable(test_mode),
      .gated_clk  (request_clk)
    );

    logic [3:0]  request_tag;
    logic [31:0] request_hash;

    always_ff @(posedge request_clk) begin
      request_tag <= part_lkq_tag[4*partition +: 4];
      request_hash <= part_lkq_hash[32*partition +: 32];
    end

    assign lkq_tag[4*partition +: 4] = request_tag;
    assign lkq_hash[32*partition +: 32] = request_hash;

    sce_clock_gate u_result_gate (
      .clk        (clk),
      .enable     (lkr_valid[partition]),
      .test_enable(test_mode),
      .gated_clk  (result_clk)
    );

    logic [3:0]   result_tag;
    logic [2:0]   result_count;
    logic [127:0] result_pos;
    logic         result_last;
    logic [1:0]   result_status;

    always_ff @(posedge result_clk) begin
      result_tag <= lkr_tag[4*partition +: 4];
      result_count <= lkr_count[3*partition +: 3];
      result_pos <= lkr_pos[128*partition +: 128];
      result_last <= lkr_last[partition];
      result_status <= lkr_status[2*partition +: 2];
    end

    assign part_lkr_tag[4*partition +: 4] = result_tag;
    assign part_lkr_count[3*partition +: 3] = result_count;
    assign part_lkr_pos[128*partition +: 128] = result_pos;
    assign part_lkr_last[partition] = result_last;
    assign part_lkr_status[2*partition +: 2] = result_status;
  end

  always_ff @(posedge clk) begin
    sts_idle <= part_sts_idle;
  end

  assign sts_anchor = part_sts_anchor;

  // ENGINE IDLE
  assign engine_quiet = table_empty && dispatch_quiet && (sts_idle == 4'hf) && lookup_idle && merge_quiet;

  // PARTITIONS
  sce_part u_part0 (
    .clk       (clk),
    .rst_n     (part_rst_n[0]),
    .seq_valid (seq_valid[0]),
    .seq_data  (seq_data[63:0]),
    .seq_hdr   (seq_hdr[0]),
    .seq_last  (seq_last[0]),
    .seq_credit(seq_credit[0]),
    .lkq_valid (part_lkq_valid[0]),
    .lkq_tag   (part_lkq_tag[3:0]),
    .lkq_hash  (part_lkq_hash[31:0]),
    .lkq_credit(part_lkq_credit[0]),
    .lkr_valid (part_lkr_valid[0]),
    .lkr_tag   (part_lkr_tag[3:0]),
    .lkr_count (part_lkr_count[2:0]),
    .lkr_pos   (part_lkr_pos[127:0]),
    .lkr_last  (part_lkr_last[0]),
    .lkr_status(part_lkr_status[1:0]),
    .chn_valid (chn_valid[0]),
    .chn_data  (chn_data[63:0]),
    .chn_last  (chn_last[0]),
    .chn_credit(chn_credit[0]),
    .sts_idle  (part_sts_idle[0]),
    .sts_anchor(part_sts_anchor[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  sce_part u_part1 (
    .clk       (clk),
    .rst_n     (part_rst_n[1]),
    .seq_valid (seq_valid[1]),
    .seq_data  (seq_data[127:64]),
    .seq_hdr   (seq_hdr[1]),
    .seq_last  (seq_last[1]),
    .seq_credit(seq_credit[1]),
    .lkq_valid (part_lkq_valid[1]),
    .lkq_tag   (part_lkq_tag[7:4]),
    .lkq_hash  (part_lkq_hash[63:32]),
    .lkq_credit(part_lkq_credit[1]),
    .lkr_valid (part_lkr_valid[1]),
    .lkr_tag   (part_lkr_tag[7:4]),
    .lkr_count (part_lkr_count[5:3]),
    .lkr_pos   (part_lkr_pos[255:128]),
    .lkr_last  (part_lkr_last[1]),
    .lkr_status(part_lkr_status[3:2]),
    .chn_valid (chn_valid[1]),
    .chn_data  (chn_data[127:64]),
    .chn_last  (chn_last[1]),
    .chn_credit(chn_credit[1]),
    .sts_idle  (part_sts_idle[1]),
    .sts_anchor(part_sts_anchor[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  sce_part u_part2 (
    .clk       (clk),
    .rst_n     (part_rst_n[2]),
    .seq_valid (seq_valid[2]),
    .seq_data  (seq_data[191:128]),
    .seq_hdr   (seq_hdr[2]),
    .seq_last  (seq_last[2]),
    .seq_credit(seq_credit[2]),
    .lkq_valid (part_lkq_valid[2]),
    .lkq_tag   (part_lkq_tag[11:8]),
    .lkq_hash  (part_lkq_hash[95:64]),
    .lkq_credit(part_lkq_credit[2]),
    .lkr_valid (part_lkr_valid[2]),
    .lkr_tag   (part_lkr_tag[11:8]),
    .lkr_count (part_lkr_count[8:6]),
    .lkr_pos   (part_lkr_pos[383:256]),
    .lkr_last  (part_lkr_last[2]),
    .lkr_status(part_lkr_status[5:4]),
    .chn_valid (chn_valid[2]),
    .chn_data  (chn_data[191:128]),
    .chn_last  (chn_last[2]),
    .chn_credit(chn_credit[2]),
    .sts_idle  (part_sts_idle[2]),
    .sts_anchor(part_sts_anchor[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  sce_part u_part3 (
    .clk       (clk),
    .rst_n     (part_rst_n[3]),
    .seq_valid (seq_valid[3]),
    .seq_data  (seq_data[255:192]),
    .seq_hdr   (seq_hdr[3]),
    .seq_last  (seq_last[3]),
    .seq_credit(seq_credit[3]),
    .lkq_valid (part_lkq_valid[3]),
    .lkq_tag   (part_lkq_tag[15:12]),
    .lkq_hash  (part_lkq_hash[127:96]),
    .lkq_credit(part_lkq_credit[3]),
    .lkr_valid (part_lkr_valid[3]),
    .lkr_tag   (part_lkr_tag[15:12]),
    .lkr_count (part_lkr_count[11:9]),
    .lkr_pos   (part_lkr_pos[511:384]),
    .lkr_last  (part_lkr_last[3]),
    .lkr_status(part_lkr_status[7:6]),
    .chn_valid (chn_valid[3]),
    .chn_data  (chn_data[255:192]),
    .chn_last  (chn_last[3]),
    .chn_credit(chn_credit[3]),
    .sts_idle  (part_sts_idle[3]),
    .sts_anchor(part_sts_anchor[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // The top's own chains are stitched after synthesis and replace this path.
  assign scan_out[20:16] = scan_in[20:16];

endmodule

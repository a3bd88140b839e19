// Lookup subsystem of the top: input queues, bucket cache, miss and fetch control and result queues.
module sce_top_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [3:0]   lkq_valid,
  input  logic [15:0]  lkq_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] lkq_hash,        // a bucket has at most 24 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   lkq_credit,

  output logic [3:0]   lkr_valid,
  output logic [15:0]  lkr_tag,
  output logic [11:0]  lkr_count,
  output logic [511:0] lkr_pos,
  output logic [3:0]   lkr_last,
  output logic [7:0]   lkr_status,

  output logic [39:0]  m_idx_araddr,
  output logic [5:0]   m_idx_arid,
  output logic [7:0]   m_idx_arlen,
  output logic [2:0]   m_idx_arsize,
  output logic [1:0]   m_idx_arburst,
  output logic         m_idx_arvalid,
  input  logic         m_idx_arready,
  input  logic [127:0] m_idx_rdata,
  input  logic [5:0]   m_idx_rid,
  input  logic [1:0]   m_idx_rresp,
  input  logic         m_idx_rlast,
  input  logic         m_idx_rvalid,
  output logic         m_idx_rready,

  input  logic [31:0]  table_base,
  input  logic [4:0]   bucket_bits,

  input  logic         sweep_start,
  output logic         sweep_busy,

  output logic         idle
);

  // BUCKET MASK
  // B is taken as 12 below 12 and as 24 above 24.
  logic [23:0] bucket_mask;

  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      bucket_mask[bit_index] = bit_index < 12 || 5'(bit_index) < bucket_bits;
    end
  end

  // INPUT QUEUES
  logic [3:0]  head_valid;
  logic [15:0] head_tag;
  logic [95:0] head_bucket;
  logic [3:0]  pop;

  for (genvar part = 0; part < 4; part++) begin : g_queue
    sce_top_lookup_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .push       (lkq_valid[part]),
      .push_tag   (lkq_tag[4*part +: 4]),
      .push_bucket(lkq_hash[32*part +: 24] & bucket_mask),
      .pop        (pop[part]),
      .head_valid (head_valid[part]),
      .head_tag   (head_tag[4*part +: 4]),
      .head_bucket(head_bucket[24*part +: 24]),
      .credit     (lkq_credit[part])
    );
  end

  // ARBITER
  logic [3:0] allow;
  logic [3:0] request_bank;
  logic [1:0] bank_busy;
  logic [1:0] grant_valid;
  logic [3:0] grant_part;

  for (genvar part = 0; part < 4; part++) begin : g_bank_select
    assign request_bank[part] = head_bucket[24*part];
  end

  sce_top_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (head_valid & allow),
    .request_bank(request_bank),
    .bank_busy   (bank_busy),
    .grant_valid (grant_valid),
    .grant_part  (grant_part),
    .pop         (pop)
  );

  // BUCKET CACHE
  logic        fill_valid;
  logic [23:0] fill_bucket;
  logic [5:0]  fill_count;
  logic [1:0]  stage1_valid;
  logic [3:0]  stage1_part;
  logic [1:0]  stage2_valid;
  logic [3:0]  stage2_part;
  logic [7:0]  stage2_tag;
  logic [47:0] stage2_bucket;
  logic [1:0]  hit_empty;

  sce_top_cache u_cache (
    .clk          (clk),
    .rst_n        (rst_n),
    .grant_valid  (grant_valid),
    .grant_part   (grant_part),
    .head_tag     (head_tag),
    .head_bucket  (head_bucket),
    .fill_valid   (fill_valid),
    .fill_bucket  (fill_bucket),
    .fill_count   (fill_count),
    .sweep_start  (sweep_start),
    .sweep_busy   (sweep_busy),
    .bank_busy    (bank_busy),
    .stage1_valid (stage1_valid),
    .stage1_part  (stage1_part),
    .stage2_valid (stage2_valid),
    .stage2_part  (stage2_part),
    .stage2_tag   (stage2_tag),
    .stage2_bucket(stage2_bucket),
    .hit_empty    (hit_empty)
  );

  // MISS AND FETCH
  logic         beat_valid;
  logic [5:0]   beat_id;
  logic         beat_error;
  logic         beat_last;
  logic [127:0] beat_data;
  logic         result_valid;
  logic [2:0]   result_count;
  logic         result_last;
  logic [1:0]   result_status;
  logic         result_record_start;
  logic         request_ready;
  logic         request_valid;
  logic [5:0]   request_id;
  logic [39:0]  request_address;
  logic [7:0]   request_length;
  logic         fetch_busy;

  sce_top_fetch u_fetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .table_base         (table_base),
    .open_valid         (stage2_valid & ~hit_empty),
    .open_id            ({stage2_part[3:2], stage2_tag[7:4], stage2_part[1:0], stage2_tag[3:0]}),
    .open_bucket        (stage2_bucket),
    .beat_valid         (beat_valid),
    .beat_id            (beat_id),
    .beat_error         (beat_error),
    .beat_last          (beat_last),
    .beat_header        (beat_data[63:0]),
    .result_valid       (result_valid),
    .result_count       (result_count),
    .result_last        (result_last),
    .result_status      (result_status),
    .result_record_start(result_record_start),
    .fill_valid         (fill_valid),
    .fill_bucket        (fill_bucket),
    .fill_count         (fill_count),
    .request_ready      (request_ready),
    .request_valid      (request_valid),
    .request_id         (request_id),
    .request_address    (request_address),
    .request_length     (request_length),
    .busy               (fetch_busy)
  );

  // INDEX PORT
  sce_top_index u_index (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .request_valid  (request_valid),
    .request_id     (request_id),
    .request_address(request_address),
    .request_length (request_length),
    .request_ready  (request_ready),
    .m_idx_araddr   (m_idx_araddr),
    .m_idx_arid     (m_idx_arid),
    .m_idx_arlen    (m_idx_arlen),
    .m_idx_arsize   (m_idx_arsize),
    .m_idx_arburst  (m_idx_arburst),
    .m_idx_arvalid  (m_idx_arvalid),
    .m_idx_arready  (m_idx_arready),
    .m_idx_rdata    (m_idx_rdata),
    .m_idx_rid      (m_idx_rid),
    .m_idx_rresp    (m_idx_rresp),
    .m_idx_rlast    (m_idx_rlast),
    .m_idx_rvalid   (m_idx_rvalid),
    .m_idx_rready   (m_idx_rready),
    .beat_valid     (beat_valid),
    .beat_id        (beat_id),
    .beat_error     (beat_error),
    .beat_last      (beat_last),
    .beat_data      (beat_data)
  );

  // RESULT QUEUES
  logic result_busy;

  sce_top_result u_result (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .beat_valid       (result_valid),
    .beat_id          (beat_id),
    .beat_count       (result_count),
    .beat_last        (result_last),
    .beat_status      (result_status),
    .beat_record_start(result_record_start),
    .beat_data        (beat_data),
    .empty_valid      (stage2_valid & hit_empty),
    .empty_part       (stage2_part),
    .empty_tag        (stage2_tag),
    .stage1_valid     (stage1_valid),
    .stage1_part      (stage1_part),
    .stage2_valid     (stage2_valid),
    .stage2_part      (stage2_part),
    .allow            (allow),
    .lkr_valid        (lkr_valid),
    .lkr_tag          (lkr_tag),
    .lkr_count        (lkr_count),
    .lkr_pos          (lkr_pos),
    .lkr_last         (lkr_last),
    .lkr_status       (lkr_status),
    .busy             (result_busy)
  );

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !(|lkq_valid || |head_valid || |stage1_valid || |stage2_valid || fetch_busy || result_busy);
    end
  end

endmodule

// Index-port master with a registered AR channel and a registered R input.
module sce_top_index (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         request_valid,
  input  logic [5:0]   request_id,
  input  logic [39:0]  request_address,
  input  logic [7:0]   request_length,
  output logic         request_ready,

  output logic [39:0]  m_idx_araddr,
  output logic [5:0]   m_idx_arid,
  output logic [7:0]   m_idx_arlen,
  output logic [2:0]   m_idx_arsize,
  output logic [1:0]   m_idx_arburst,
  output logic         m_idx_arvalid,
  input  logic         m_idx_arready,
  input  logic [127:0] m_idx_rdata,
  input  logic [5:0]   m_idx_rid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   m_idx_rresp,     // EXOKAY counts as OKAY
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         m_idx_rlast,
  input  logic         m_idx_rvalid,
  output logic         m_idx_rready,

  output logic         beat_valid,
  output logic [5:0]   beat_id,
  output logic         beat_error,
  output logic         beat_last,
  output logic [127:0] beat_data
);

  // AR CHANNEL
  // A skid register takes the request offered while the AR register waits, so arready drives only
  // these two registers and request_ready comes from a flop.
  logic        ar_free;
  logic        ar_clk;
  logic        skid_valid;
  logic        skid_clk;
  logic [5:0]  skid_id;
  logic [39:0] skid_address;
  logic [7:0]  skid_length;

  assign ar_free = !m_idx_arvalid || m_idx_arready;
  assign request_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_idx_arvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (ar_free) begin
      m_idx_arvalid <= skid_valid || request_valid;
      skid_valid <= 1'b0;
    end else if (request_valid) begin
      skid_valid <= 1'b1;
    end
  end

  sce_clock_gate u_ar_gate (
    .clk        (clk),
    .enable     (ar_free && (skid_valid || request_valid)),
    .test_enable(test_mode),
    .gated_clk  (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    m_idx_araddr <= skid_valid ? skid_address : request_address;
    m_idx_arid <= skid_valid ? skid_id : request_id;
    m_idx_arlen <= skid_valid ? skid_length : request_length;
  end

  sce_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (!ar_free && request_valid && !skid_valid),
    .test_enable(test_mode),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_address <= request_address;
    skid_id <= request_id;
    skid_length <= request_length;
  end

  assign m_idx_arsize = 3'd4;
  assign m_idx_arburst = 2'd1;

  // R CHANNEL
  // Every beat is taken outside reset. Beats without an open access are dropped downstream.
  logic r_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_idx_rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      m_idx_rready <= 1'b1;
      beat_valid <= m_idx_rvalid && m_idx_rready;
    end
  end

  sce_clock_gate u_r_gate (
    .clk        (clk),
    .enable     (m_idx_rvalid && m_idx_rready),
    .test_enable(test_mode),
    .gated_clk  (r_clk)
  );

  // RRESP 1 (EXOKAY) counts as OKAY.
  always_ff @(posedge r_clk) begin
    beat_id <= m_idx_rid;
    beat_error <= m_idx_rresp[1];
    beat_last <= m_idx_rlast;
    beat_data <= m_idx_rdata;
  end

endmodule

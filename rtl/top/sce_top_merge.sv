// Record merge of the partitions and the intake onto m_chain_.
module sce_top_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // PARTITIONS
  input  logic [3:0]   chn_valid,
  input  logic [255:0] chn_data,
  input  logic [3:0]   chn_last,
  output logic [3:0]   chn_credit,

  // TOO-LONG RECORD
  input  logic         long_valid,
  input  logic [31:0]  long_id,
  output logic         long_taken,

  // CHAIN STREAM
  output logic [63:0]  m_chain_tdata,
  output logic         m_chain_tlast,
  output logic         m_chain_tvalid,
  input  logic         m_chain_tready,

  output logic         read_sent,
  output logic         quiet
);

  localparam int SOURCES = 5;

  // SOURCES
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] source_last;
  logic [63:0]        source_data [SOURCES];
  logic [SOURCES-1:0] source_pop;

  for (genvar partition = 0; partition < 4; partition++) begin : g_queue
    sce_top_merge_queue u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .chn_valid (chn_valid[partition]),
      .chn_data  (chn_data[64*partition +: 64]),
      .chn_last  (chn_last[partition]),
      .chn_credit(chn_credit[partition]),
      .head_valid(source_valid[partition]),
      .head_data (source_data[partition]),
      .head_last (source_last[partition]),
      .pop       (source_pop[partition])
    );
  end

  assign source_valid[4] = long_valid;
  assign source_last[4] = 1'b1;
  assign source_data[4] = {2'd2, 12'd0, 2'd3, 16'd0, long_id};
  assign long_taken = source_pop[4];

  // RECORD ARBITRATION
  // A source is chosen in one cycle and its record moves in the following
  // ones, so that the choice stays off the data path.
  logic                       locked;
  logic [$clog2(SOURCES)-1:0] source;
  logic [$clog2(SOURCES)-1:0] next_source;
  logic [$clog2(SOURCES)-1:0] pick;
  logic                       push;
  logic                       skid_valid;
  logic [3:0]                 candidate;

  always_comb begin
    pick = next_source;
    for (int step = SOURCES - 1; step >= 0; step--) begin
      candidate = 4'(next_source) + 4'(step);
      if (candidate >= 4'(SOURCES)) begin
        candidate = candidate - 4'(SOURCES);
      end
      if (source_valid[candidate[2:0]]) begin
        pick = candidate[2:0];
      end
    end
  end

  assign push = locked && source_valid[source] && !skid_valid;

  always_comb begin
    source_pop = '0;
    source_pop[source] = push;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      source <= '0;
      next_source <= '0;
    end else if (!locked) begin
      if (source_valid != '0) begin
        locked <= 1'b1;
        source <= pick;
        next_source <= (pick == 3'(SOURCES - 1)) ? 3'd0 : pick + 3'd1;
      end
    end else if (push && source_last[source]) begin
      locked <= 1'b0;
    end
  end

  // OUTPUT REGISTER AND SKID
  // tready reaches only these two registers, and the merge sees a registered
  // ready (the skid empty).
  logic        take;
  logic        output_free;
  logic [64:0] skid_data;
  logic        output_clk;
  logic        skid_clk;

  assign take = m_chain_tvalid && m_chain_tready;
  assign output_free = !m_chain_tvalid || take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_chain_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      m_chain_tvalid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  sce_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_free && (skid_valid || push)),
    .test_enable(test_mode),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {m_chain_tlast, m_chain_tdata} <= skid_valid ? skid_data : {source_last[source], source_data[source]};
  end

  sce_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (push && !output_free),
    .test_enable(test_mode),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= {source_last[source], source_data[source]};
  end

  // END-OF-READ RECORDS SENT
  logic first_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beat <= 1'b1;
    end else if (take) begin
      first_beat <= m_chain_tlast;
    end
  end

  assign read_sent = take && first_beat && (m_chain_tdata[63:62] == 2'd2);

  assign quiet = (source_valid == '0) && !locked && !skid_valid && !m_chain_tvalid;

endmodule

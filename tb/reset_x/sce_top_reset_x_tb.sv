`timescale 1ns / 100fs

module sce_top_reset_x_tb;

  localparam real ClockPeriod = 1.111;
  localparam real ApbPeriod   = 10.0;
  localparam real ResetTime   = 30.0;    // three pclk periods, the shortest rst_n allowed
  localparam int  ResetEdges  = 3;       // two synchronizer stages, then the output flop
  localparam int  CheckCycles = 3000;    // past the 2,048-cycle cache sweep

  // DUT PORTS
  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic          s_read_tready;
  logic [63:0]   m_chain_tdata;
  logic [7:0]    m_chain_tkeep;
  logic          m_chain_tlast;
  logic          m_chain_tvalid;
  logic [39:0]   m_idx_araddr;
  logic [5:0]    m_idx_arid;
  logic [7:0]    m_idx_arlen;
  logic [2:0]    m_idx_arsize;
  logic [1:0]    m_idx_arburst;
  logic          m_idx_arvalid;
  logic          m_idx_rready;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [20:0]   scan_out;

  always #(ClockPeriod / 2) clk = ~clk;
  always #(ApbPeriod / 2) pclk = ~pclk;

  // Every input is held idle: no read beats, the chain stream and the index port always ready,
  // no R beats, no APB access, scan off.
  sce_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_read_tdata  (64'd0),
    .s_read_tkeep  (8'd0),
    .s_read_tlast  (1'b0),
    .s_read_tvalid (1'b0),
    .s_read_tready (s_read_tready),
    .m_chain_tdata (m_chain_tdata),
    .m_chain_tkeep (m_chain_tkeep),
    .m_chain_tlast (m_chain_tlast),
    .m_chain_tvalid(m_chain_tvalid),
    .m_chain_tready(1'b1),
    .m_idx_araddr  (m_idx_araddr),
    .m_idx_arid    (m_idx_arid),
    .m_idx_arlen   (m_idx_arlen),
    .m_idx_arsize  (m_idx_arsize),
    .m_idx_arburst (m_idx_arburst),
    .m_idx_arvalid (m_idx_arvalid),
    .m_idx_arready (1'b1),
    .m_idx_rdata   (128'd0),
    .m_idx_rid     (6'd0),
    .m_idx_rresp   (2'd0),
    .m_idx_rlast   (1'b0),
    .m_idx_rvalid  (1'b0),
    .m_idx_rready  (m_idx_rready),
    .apb_paddr     (8'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  // CHECKS
  int    cycle;
  int    failures;
  string phase = "during reset";

  string reported [$];

  // The first failure of each output and phase is printed, later ones are counted.
  function automatic bit first_report(string name);
    foreach (reported[index]) if (reported[index] == {phase, name}) return 1'b0;
    reported.push_back({phase, name});
    return 1'b1;
  endfunction

  task automatic expect_known(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (first_report(name)) begin
        $display("reset-x sce_top: %s is %0h %s, cycle %0d (%0.3f ns)", name, value, phase, cycle, $realtime);
      end
    end
  endtask

  task automatic expect_low(string name, logic value);
    if (value !== 1'b0) begin
      failures++;
      if (first_report(name)) begin
        $display("reset-x sce_top: %s is %b %s, cycle %0d (%0.3f ns)", name, value, phase, cycle, $realtime);
      end
    end
  endtask

  int ready_cycle = -1;

  initial begin
    // IN RESET
    for (cycle = 1; $realtime < ResetTime - ClockPeriod; cycle++) begin
      @(negedge clk);
      if (cycle >= ResetEdges) begin
        expect_low("s_read_tready", s_read_tready);
        expect_low("m_chain_tvalid", m_chain_tvalid);
        expect_low("m_idx_arvalid", m_idx_arvalid);
        expect_low("m_idx_rready", m_idx_rready);
      end
    end
    if (cycle <= ResetEdges) $fatal(1, "reset-x sce_top: reset too short to check");
    #(ResetTime - $realtime);
    rst_n = 1'b1;
    presetn = 1'b1;

    // AFTER RESET
    phase = "after reset";
    for (cycle = 1; cycle <= CheckCycles; cycle++) begin
      @(negedge clk);
      expect_known("s_read_tready", s_read_tready);
      expect_known("m_chain_tvalid", m_chain_tvalid);
      expect_known("m_idx_arvalid", m_idx_arvalid);
      expect_known("m_idx_rready", m_idx_rready);
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      if (m_chain_tvalid === 1'b1) begin
        expect_known("m_chain_tdata", m_chain_tdata);
        expect_known("m_chain_tkeep", m_chain_tkeep);
        expect_known("m_chain_tlast", m_chain_tlast);
      end
      if (m_idx_arvalid === 1'b1) begin
        expect_known("m_idx_araddr", m_idx_araddr);
        expect_known("m_idx_arid", m_idx_arid);
        expect_known("m_idx_arlen", m_idx_arlen);
        expect_known("m_idx_arsize", m_idx_arsize);
        expect_known("m_idx_arburst", m_idx_arburst);
      end
      if (ready_cycle < 0 && s_read_tready === 1'b1) ready_cycle = cycle;
    end

    if (failures > 0) begin
      $fatal(1, "reset-x sce_top: FAIL, %0d unknown or high values", failures);
    end
    $display("reset-x sce_top: PASS, 4 outputs low in reset from edge %0d, 6 control outputs known in all %0d cycles after reset, s_read_tready first high in cycle %0d",
             ResetEdges, CheckCycles, ready_cycle);
    $finish;
  end

endmodule

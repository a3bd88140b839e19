`timescale 1ns / 100fs

module sce_part_reset_x_tb;

  localparam real ClockPeriod = 1.111;
  localparam real ResetTime   = 30.0;    // three pclk periods, the shortest rst_n allowed
  localparam int  CheckCycles = 600;

  // DUT PORTS
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          seq_credit;
  logic          lkq_valid;
  logic [3:0]    lkq_tag;
  logic [31:0]   lkq_hash;
  logic          chn_valid;
  logic [63:0]   chn_data;
  logic          chn_last;
  logic          sts_idle;
  logic          sts_anchor;
  logic [3:0]    scan_out;

  always #(ClockPeriod / 2) clk = ~clk;

  // Every input is held idle: no beats, no credits, no results, scan off.
  sce_part dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .seq_valid (1'b0),
    .seq_data  (64'd0),
    .seq_hdr   (1'b0),
    .seq_last  (1'b0),
    .seq_credit(seq_credit),
    .lkq_valid (lkq_valid),
    .lkq_tag   (lkq_tag),
    .lkq_hash  (lkq_hash),
    .lkq_credit(1'b0),
    .lkr_valid (1'b0),
    .lkr_tag   (4'd0),
    .lkr_count (3'd0),
    .lkr_pos   (128'd0),
    .lkr_last  (1'b0),
    .lkr_status(2'd0),
    .chn_valid (chn_valid),
    .chn_data  (chn_data),
    .chn_last  (chn_last),
    .chn_credit(1'b0),
    .sts_idle  (sts_idle),
    .sts_anchor(sts_anchor),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  // CHECKS
  int cycle;
  int failures;

  string reported [$];

  // The first failure of each output is printed, later ones are counted.
  function automatic bit first_report(string name);
    foreach (reported[index]) if (reported[index] == name) return 1'b0;
    reported.push_back(name);
    return 1'b1;
  endfunction

  task automatic expect_known(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (first_report(name)) begin
        $display("reset-x sce_part: %s is %0h in cycle %0d after reset (%0.3f ns)", name, value, cycle, $realtime);
      end
    end
  endtask

  initial begin
    #(ResetTime);
    rst_n = 1'b1;

    for (cycle = 1; cycle <= CheckCycles; cycle++) begin
      @(negedge clk);
      expect_known("seq_credit", seq_credit);
      expect_known("lkq_valid", lkq_valid);
      expect_known("chn_valid", chn_valid);
      expect_known("sts_idle", sts_idle);
      expect_known("sts_anchor", sts_anchor);
      if (lkq_valid === 1'b1) begin
        expect_known("lkq_tag", lkq_tag);
        expect_known("lkq_hash", lkq_hash);
      end
      if (chn_valid === 1'b1) begin
        expect_known("chn_data", chn_data);
        expect_known("chn_last", chn_last);
      end
    end

    if (failures > 0) begin
      $fatal(1, "reset-x sce_part: FAIL, %0d unknown values in %0d cycles after reset", failures, CheckCycles);
    end
    $display("reset-x sce_part: PASS, 5 control outputs known in all %0d cycles after reset", CheckCycles);
    $finish;
  end

endmodule

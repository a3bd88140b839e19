`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real Period = 5.0;   // shift clock of both domains

  logic                 clk = 1'b1;
  logic                 pclk = 1'b1;
  logic [ScanWidth-1:0] scan_in = '0;
  logic [ScanWidth-1:0] scan_out;

  always #(Period / 2) clk = ~clk;
  always #(Period / 2) pclk = ~pclk;

  `include "dut.svh"

  // PATTERN AND CHECK
  // Each chain takes its own LFSR sequence. At the falling edge after k rising edges the output
  // must equal the bit driven at falling edge k - Length, inverted as the trace found.
  bit [31:0] lfsr [Chains];
  bit        sent [Chains][Cycles];
  int        checked [Chains];
  int        errors [Chains];
  int        first_error [Chains];

  function automatic bit [31:0] advance(bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9E37_79B9 * (Bit[chain] + 1);
      first_error[chain] = -1;
    end

    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        int position;
        position = cycle - Length[chain];
        if (position >= 0 && position < Pattern[chain]) begin
          checked[chain]++;
          if (scan_out[Bit[chain]] !== (sent[chain][position] ^ Inverted[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
        lfsr[chain] = advance(lfsr[chain]);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[Bit[chain]] = lfsr[chain][0];
      end
    end

    for (int chain = 0; chain < Chains; chain++) begin
      $display("shift bit %0d length %0d checked %0d errors %0d first %0d",
               Bit[chain], Length[chain], checked[chain], errors[chain], first_error[chain]);
    end
    $display("shift done");
    $finish;
  end

endmodule

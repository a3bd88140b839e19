// Reset synchronizer with a test-mode bypass.
module sce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // The pin is sampled as data, so assertion and release both take two edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan flops have no asynchronous reset, so test mode takes the reset straight from the pin.
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule

// Reset synchronizers of both clocks and the partitions' reset register.
module sce_top_reset (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       test_mode,
  output logic       core_rst_n,     // core reset in clk
  output logic       core_up_pclk,   // core reset released, seen in pclk
  output logic       apb_rst_n,      // APB reset in pclk
  output logic [3:0] part_rst_n,
  output logic       startup_done
);

  // SYNCHRONIZERS
  sce_reset_sync u_core_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  sce_reset_sync u_core_pclk_sync (
    .clk      (pclk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_up_pclk)
  );

  sce_reset_sync u_apb_sync (
    .clk      (pclk),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  // PARTITION RESETS
  // One register per partition so that each can be placed at its own pins.
  always_ff @(posedge clk) begin
    part_rst_n <= {4{core_rst_n}};
  end

  // STARTUP DELAY
  // The partitions register their reset once more, so nothing is sent to them
  // until four cycles after the core reset has ended.
  logic [2:0] startup_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      startup_count <= 3'd0;
    end else if (!startup_count[2]) begin
      startup_count <= startup_count + 3'd1;
    end
  end

  assign startup_done = startup_count[2];

endmodule

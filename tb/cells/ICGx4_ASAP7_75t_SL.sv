// Behavioural model of the kit's SLVT clock gate that the clock trees use
// for their gate copies, as the ICGx2 model; threshold flavour does not
// change the function.
module ICGx4_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx2_ASAP7_75t_L u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  always @(*) if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

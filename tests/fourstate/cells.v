module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch <= GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_and2_1 (
  input  A,
  input  B,
  output X
);

  assign X = A & B;

endmodule

module sg13g2_or2_1 (
  input  A,
  input  B,
  output X
);

  assign X = A | B;

endmodule

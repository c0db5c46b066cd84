// kit cells of the RTL, function only

module INVx1_ASAP7_75t_R (
  output Y,
  input  A
);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// the latch is transparent while the clock is low
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
  logic open;

  always_latch
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;
endmodule

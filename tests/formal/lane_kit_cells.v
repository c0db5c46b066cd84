// kit cells, function only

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
  reg open;

  always @*
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;
endmodule

(* blackbox *)
module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
endmodule

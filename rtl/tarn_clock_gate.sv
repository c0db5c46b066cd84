`default_nettype none

module tarn_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gclk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule

`default_nettype wire

`default_nettype none

module tarn_clock_mux (
  input  wire clk,
  input  wire scan_clk,
  input  wire scan_mode,
  output wire clk_out
);

  // kit cells rather than a ?: operator. Synthesis rebuilds a multiplexer of its
  // own making and may invert its output, which turns the falling-edge flops
  // behind it into rising-edge flops on an inverted clock.
  wire functional;

  INVx1_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (scan_mode),
    .A2 (scan_clk),
    .B1 (functional),
    .B2 (clk),
    .Y  (clk_out)
  );

endmodule

`default_nettype wire

`default_nettype none

module tarn_clock_mux (
  input  wire clk,
  input  wire scan_clk,
  input  wire scan_mode,
  output wire clk_out
);

  assign clk_out = scan_mode ? scan_clk : clk;

endmodule

`default_nettype wire

`default_nettype none

module tarn_rls_mult #(
  parameter int XW = 24
) (
  input  wire            clk,
  input  wire [XW-1:0]   x,
  input  wire [24:0]     y,
  output logic [XW+8:0]  part_low,
  output logic [XW+7:0]  part_mid,
  output logic [XW+7:0]  part_high
);

  // y is cut into 9, 8 and 8 bits, so that each partial product settles in
  // one cycle at the slow corner. The accumulate stage adds the three parts.
  always_ff @(posedge clk) begin
    part_low <= $signed(x) * $signed({1'b0, y[8:0]});
    part_mid <= $signed(x) * $signed({1'b0, y[16:9]});
    part_high <= $signed(x) * $signed(y[24:17]);
  end

endmodule

`default_nettype wire

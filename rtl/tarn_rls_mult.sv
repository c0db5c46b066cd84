`default_nettype none

module tarn_rls_mult #(
  parameter int XW = 24
) (
  input  wire          clk,
  input  wire [XW-1:0] x,
  input  wire [24:0]   y,
  output logic [49:0]  product
);

  localparam int SLICES = 5;
  localparam int PART_W = XW + 5;

  // y is cut into four unsigned slices of 5 bits and a signed top slice, so
  // that each partial product settles in one cycle at the slow corner
  logic [PART_W-1:0] part [SLICES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLICES - 1; i++) begin
      part[i] <= PART_W'($signed(x) * $signed({1'b0, y[5*i +: 5]}));
    end
    part[SLICES-1] <= PART_W'($signed(x) * $signed(y[24:20]));
  end

  // the product is kept modulo 2^50
  always_ff @(posedge clk) begin
    product <= 50'($signed(part[0])) + (50'($signed(part[1])) <<< 5) + (50'($signed(part[2])) <<< 10)
             + (50'($signed(part[3])) <<< 15) + (50'($signed(part[4])) <<< 20);
  end

endmodule

`default_nettype wire

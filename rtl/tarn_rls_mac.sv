`default_nettype none

module tarn_rls_mac #(
  parameter int TAG_W = 12
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              launch,
  input  wire              first,
  input  wire [3:0]        negate,
  input  wire [28:0]       a_re,
  input  wire [28:0]       a_im,
  input  wire [24:0]       b_re,
  input  wire [24:0]       b_im,
  input  wire [49:0]       init_re,
  input  wire [49:0]       init_im,
  input  wire [TAG_W-1:0]  tag,
  output logic             result_valid,
  output logic [TAG_W-1:0] result_tag,
  output logic [49:0]      acc_re,
  output logic [49:0]      acc_im
);

  // operand, slice and product stages ahead of the accumulator
  localparam int STAGES = 3;

  logic [49:0]      init_re_q [STAGES];
  logic [49:0]      init_im_q [STAGES];
  logic [TAG_W-1:0] tag_q [STAGES];
  logic             first_q [STAGES];
  logic             valid_q [STAGES];

  always_ff @(posedge clk) begin
    init_re_q[0] <= init_re;
    init_im_q[0] <= init_im;
    tag_q[0] <= tag;
    first_q[0] <= first;
    for (int s = 1; s < STAGES; s++) begin
      init_re_q[s] <= init_re_q[s-1];
      init_im_q[s] <= init_im_q[s-1];
      tag_q[s] <= tag_q[s-1];
      first_q[s] <= first_q[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        valid_q[s] <= 1'b0;
      end
    end else begin
      valid_q[0] <= launch;
      for (int s = 1; s < STAGES; s++) begin
        valid_q[s] <= valid_q[s-1];
      end
    end
  end

  // operands, with a copy of x for each product to halve its load
  logic [28:0] x [4];
  logic [24:0] y [4];

  always_ff @(posedge clk) begin
    x[0] <= a_re;
    x[1] <= a_im;
    x[2] <= a_re;
    x[3] <= a_im;
    y[0] <= negate[0] ? -b_re : b_re;
    y[1] <= negate[1] ? -b_im : b_im;
    y[2] <= negate[2] ? -b_im : b_im;
    y[3] <= negate[3] ? -b_re : b_re;
  end

  // products
  // products 0 and 3 take the 29-bit t of the lambda scaling, 1 and 2 never do
  logic [49:0] product [4];

  tarn_rls_mult #(.XW(29)) u_mult_0 (
    .clk     (clk),
    .x       (x[0]),
    .y       (y[0]),
    .product (product[0])
  );

  tarn_rls_mult #(.XW(24)) u_mult_1 (
    .clk     (clk),
    .x       (x[1][23:0]),
    .y       (y[1]),
    .product (product[1])
  );

  tarn_rls_mult #(.XW(24)) u_mult_2 (
    .clk     (clk),
    .x       (x[2][23:0]),
    .y       (y[2]),
    .product (product[2])
  );

  tarn_rls_mult #(.XW(29)) u_mult_3 (
    .clk     (clk),
    .x       (x[3]),
    .y       (y[3]),
    .product (product[3])
  );

  // accumulate
  always_ff @(posedge clk) begin
    if (valid_q[STAGES-1]) begin
      acc_re <= (first_q[STAGES-1] ? init_re_q[STAGES-1] : acc_re) + product[0] + product[1];
      acc_im <= (first_q[STAGES-1] ? init_im_q[STAGES-1] : acc_im) + product[2] + product[3];
    end
    result_tag <= tag_q[STAGES-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_q[STAGES-1];
    end
  end

endmodule

`default_nettype wire

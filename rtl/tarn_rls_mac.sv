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

  // operand stage
  logic [28:0] x_re;
  logic [28:0] x_im;
  logic [24:0] y [4];
  logic [49:0] init_re_0;
  logic [49:0] init_im_0;
  logic [TAG_W-1:0] tag_0;
  logic first_0;
  logic valid_0;

  always_ff @(posedge clk) begin
    x_re <= a_re;
    x_im <= a_im;
    y[0] <= negate[0] ? -b_re : b_re;
    y[1] <= negate[1] ? -b_im : b_im;
    y[2] <= negate[2] ? -b_im : b_im;
    y[3] <= negate[3] ? -b_re : b_re;
    init_re_0 <= init_re;
    init_im_0 <= init_im;
    tag_0 <= tag;
    first_0 <= first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= launch;
    end
  end

  // partial products
  // products 0 and 3 take the 29-bit t of the lambda scaling, 1 and 2 never do
  logic [37:0] low_0;
  logic [36:0] mid_0;
  logic [36:0] high_0;
  logic [32:0] low_1;
  logic [31:0] mid_1;
  logic [31:0] high_1;
  logic [32:0] low_2;
  logic [31:0] mid_2;
  logic [31:0] high_2;
  logic [37:0] low_3;
  logic [36:0] mid_3;
  logic [36:0] high_3;

  tarn_rls_mult #(.XW(29)) u_mult_0 (
    .clk       (clk),
    .x         (x_re),
    .y         (y[0]),
    .part_low  (low_0),
    .part_mid  (mid_0),
    .part_high (high_0)
  );

  tarn_rls_mult #(.XW(24)) u_mult_1 (
    .clk       (clk),
    .x         (x_im[23:0]),
    .y         (y[1]),
    .part_low  (low_1),
    .part_mid  (mid_1),
    .part_high (high_1)
  );

  tarn_rls_mult #(.XW(24)) u_mult_2 (
    .clk       (clk),
    .x         (x_re[23:0]),
    .y         (y[2]),
    .part_low  (low_2),
    .part_mid  (mid_2),
    .part_high (high_2)
  );

  tarn_rls_mult #(.XW(29)) u_mult_3 (
    .clk       (clk),
    .x         (x_im),
    .y         (y[3]),
    .part_low  (low_3),
    .part_mid  (mid_3),
    .part_high (high_3)
  );

  logic [49:0] init_re_1;
  logic [49:0] init_im_1;
  logic [TAG_W-1:0] tag_1;
  logic first_1;
  logic valid_1;

  always_ff @(posedge clk) begin
    init_re_1 <= init_re_0;
    init_im_1 <= init_im_0;
    tag_1 <= tag_0;
    first_1 <= first_0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  // product sums
  // every sum is taken modulo 2^50, which holds each result of the update exactly
  logic signed [49:0] product_0;
  logic signed [49:0] product_1;
  logic signed [49:0] product_2;
  logic signed [49:0] product_3;
  logic [49:0] sum_re;
  logic [49:0] sum_im;
  logic [49:0] init_re_2;
  logic [49:0] init_im_2;
  logic [TAG_W-1:0] tag_2;
  logic first_2;
  logic valid_2;

  assign product_0 = 50'($signed(low_0)) + (50'($signed(mid_0)) <<< 9) + (50'($signed(high_0)) <<< 17);
  assign product_1 = 50'($signed(low_1)) + (50'($signed(mid_1)) <<< 9) + (50'($signed(high_1)) <<< 17);
  assign product_2 = 50'($signed(low_2)) + (50'($signed(mid_2)) <<< 9) + (50'($signed(high_2)) <<< 17);
  assign product_3 = 50'($signed(low_3)) + (50'($signed(mid_3)) <<< 9) + (50'($signed(high_3)) <<< 17);

  always_ff @(posedge clk) begin
    sum_re <= product_0 + product_1;
    sum_im <= product_2 + product_3;
    init_re_2 <= init_re_1;
    init_im_2 <= init_im_1;
    tag_2 <= tag_1;
    first_2 <= first_1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (valid_2) begin
      acc_re <= (first_2 ? init_re_2 : acc_re) + sum_re;
      acc_im <= (first_2 ? init_im_2 : acc_im) + sum_im;
    end
    result_tag <= tag_2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_2;
    end
  end

endmodule

`default_nettype wire

`default_nettype none

module tarn_rls_recip (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire [23:0]  divisor,
  output logic [21:0] quotient
);

  logic [23:0] denominator;
  logic [23:0] remainder;
  logic [4:0] count;
  logic running;
  logic [24:0] doubled;
  logic [24:0] trial;

  assign doubled = {remainder, 1'b0};
  assign trial = doubled - {1'b0, denominator};
  assign running = count != 5'd0;

  // restoring division of 2^40, one quotient bit a cycle
  // the divisor is at least 2^19, so every quotient bit above bit 21 is zero and
  // the remainder reaches bit 21 as 2^40 >> 22
  always_ff @(posedge clk) begin
    if (start) begin
      denominator <= divisor;
      remainder <= 24'd262144;
    end else if (running) begin
      remainder <= trial[24] ? doubled[23:0] : trial[23:0];
      quotient <= {quotient[20:0], ~trial[24]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 5'd0;
    end else if (start) begin
      count <= 5'd22;
    end else if (running) begin
      count <= count - 5'd1;
    end
  end

endmodule

`default_nettype wire

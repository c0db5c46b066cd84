`default_nettype none

module tarn_ctrl_desc (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         fifo_empty,
  input  wire [55:0]  fifo_data,
  output logic        fifo_read,

  input  wire  [31:0] time_now,
  input  wire         start,
  output logic [7:0]  head_onu,
  output logic [7:0]  head_onu_next,
  output logic        matched,
  output logic        discard
);

  logic        head_valid;
  logic [15:0] head_length;
  logic [31:0] head_start;

  // classification of the head
  wire [31:0] distance = time_now - head_start;
  wire        in_window = (distance <= {16'd0, head_length});
  wire        ahead = distance[31];
  wire        too_far = ahead & (distance[31:24] != 8'hff);
  wire        expired = ~ahead & ~in_window;

  assign matched = start & head_valid & in_window;
  assign discard = head_valid & (expired | too_far);

  // prefetch
  wire pop = matched | discard;

  assign fifo_read = (~head_valid | pop) & ~fifo_empty;
  assign head_onu_next = fifo_read ? fifo_data[7:0] : head_onu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_onu <= 8'd0;
      head_length <= 16'd0;
      head_start <= 32'd0;
    end else if (fifo_read) begin
      head_valid <= 1'b1;
      head_onu <= fifo_data[7:0];
      head_length <= fifo_data[23:8];
      head_start <= fifo_data[55:24];
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

endmodule

`default_nettype wire

`default_nettype none

module tarn_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 2
) (
  input  wire              wr_clk,
  input  wire              wr_mem_clk,
  input  wire              wr_rst_n,
  input  wire              wr_en,
  input  wire [WIDTH-1:0]  wr_data,
  output logic             wr_full,
  output logic [DEPTH_LOG2:0] wr_count,

  input  wire              rd_clk,
  input  wire              rd_rst_n,
  input  wire              rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [PW-1:0] wr_bin;
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] rd_bin;
  logic [PW-1:0] rd_gray;
  logic [PW-1:0] rd_gray_at_wr;
  logic [PW-1:0] wr_gray_at_rd;
  logic [PW-1:0] rd_bin_at_wr;

  function automatic logic [PW-1:0] gray_to_bin(input logic [PW-1:0] gray);
    logic [PW-1:0] bin;
    bin[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  // write side, the words on a clock that may stop while nothing is written
  wire wr_take = wr_en & ~wr_full;
  wire [PW-1:0] wr_bin_next = wr_bin + PW'(1);

  always_ff @(posedge wr_mem_clk) begin
    if (wr_take) begin
      mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_take) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  tarn_sync #(.WIDTH(PW)) u_sync_rd_gray (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  assign rd_bin_at_wr = gray_to_bin(rd_gray_at_wr);
  assign wr_count = wr_bin - rd_bin_at_wr;
  // the write side's mirror of the read side's guard below: while its own
  // reset stage is low the queue is never full, so the read pointer's jump to
  // zero cannot turn a word that the reset flushes into a drop
  assign wr_full = wr_count[DEPTH_LOG2] & wr_rst_n;

  // read side
  wire rd_take = rd_en & ~rd_empty;
  wire [PW-1:0] rd_bin_next = rd_bin + PW'(1);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_take) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  tarn_sync #(.WIDTH(PW)) u_sync_wr_gray (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  // The two sides leave their pointers at zero at different edges when either
  // reset is asserted, and the read side could take the write pointer's jump
  // to zero as a write. The read side therefore shows the queue empty from the
  // edge at which its own reset stage falls, one edge before its pointers are
  // cleared: the jump needs two read-clock edges through the synchronizer after
  // the write side's reset stage, which falls no earlier, so it never arrives
  // before that.
  assign rd_empty = (wr_gray_at_rd == rd_gray) | ~rd_rst_n;
  assign rd_data = mem[rd_bin[DEPTH_LOG2-1:0]];

endmodule

`default_nettype wire

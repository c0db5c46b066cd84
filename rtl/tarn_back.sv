`default_nettype none

module tarn_back (
  input  wire          clk,
  input  wire          rst_n,
  input  wire  [255:0] lane_sym_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [7:0]   lane_sym_valid,
  input  wire  [7:0]   lane_sym_start,
  input  wire  [7:0]   lane_sym_end,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [255:0] sym_data,
  output logic         sym_valid,
  output logic         sym_burst_start,
  output logic         sym_burst_end
);

  // every lane carries the same flags, so lane 0 stands for all
  logic [255:0] symbol_data;
  logic         symbol_valid;
  logic         symbol_start;
  logic         symbol_end;

  always_ff @(posedge clk) begin
    symbol_data <= lane_sym_data;
    sym_data <= symbol_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol_start <= 1'b0;
      symbol_end <= 1'b0;
      sym_valid <= 1'b0;
      sym_burst_start <= 1'b0;
      sym_burst_end <= 1'b0;
    end else begin
      symbol_valid <= lane_sym_valid[0];
      symbol_start <= lane_sym_start[0];
      symbol_end <= lane_sym_end[0];
      sym_valid <= symbol_valid;
      sym_burst_start <= symbol_start;
      sym_burst_end <= symbol_end;
    end
  end

endmodule

`default_nettype wire

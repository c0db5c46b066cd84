`default_nettype none

module tarn_lane #(
  parameter int TAPS = 3
) (
  input  wire          dsp_clk,
  input  wire          rst_n,
  input  wire  [83:0]  win_data,
  input  wire  [3:0]   win_pilot,
  input  wire          win_valid,
  input  wire          win_burst_start,
  input  wire          win_burst_end,
  input  wire          win_preamble,
  input  wire  [383:0] tap_data,
  input  wire          tap_load,
  output logic [31:0]  sym_data,
  output logic         sym_valid,
  output logic         sym_burst_start,
  output logic         sym_burst_end,
  output logic [47:0]  upd_error,
  output logic         upd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire          scan_en,
  input  wire  [5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out
);

  localparam int N = 2 * TAPS;
  localparam int PRODUCT_WIDTH = 23;
  localparam int PARTIAL_WIDTH = PRODUCT_WIDTH + 1 + $clog2(TAPS);
  localparam int ACC_WIDTH = PARTIAL_WIDTH + 1;
  localparam int SHIFT = 14;

  // unit gain on the middle tap of the xx and yy filters
  localparam logic [383:0] DEFAULT_TAPS = (384'(16384) << 32) | (384'(16384) << (32 * (N + TAPS + 1)));

  assign scan_out = '0;

  // pin registers
  logic         reset_n;
  logic [83:0]  window;
  logic [383:0] taps;
  logic [7:1]   valid_stage;
  logic [7:1]   start_stage;
  logic [7:1]   end_stage;
  logic [7:1]   preamble_stage;
  logic [3:0]   pilot_stage [1:7];

  // rst_n is registered like the other pins, so the lane leaves reset one cycle after it
  always_ff @(posedge dsp_clk) begin
    reset_n <= rst_n;
    window <= win_data;
  end

  always_ff @(posedge dsp_clk) begin
    if (!reset_n)
      taps <= DEFAULT_TAPS;
    else if (tap_load)
      taps <= tap_data;
  end

  // flag pipeline
  always_ff @(posedge dsp_clk) begin
    if (!reset_n) begin
      valid_stage <= '0;
      start_stage <= '0;
      end_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[6:1], win_valid};
      start_stage <= {start_stage[6:1], win_valid & win_burst_start};
      end_stage <= {end_stage[6:1], win_valid & win_burst_end};
    end
  end

  always_ff @(posedge dsp_clk) begin
    preamble_stage <= {preamble_stage[6:1], win_preamble};
    pilot_stage[1] <= win_pilot;
    for (int s = 2; s <= 7; s++)
      pilot_stage[s] <= pilot_stage[s - 1];
  end

  // regressor and taps
  logic signed [6:0]  sample_re [N];
  logic signed [6:0]  sample_im [N];
  logic signed [15:0] tap_re [2][N];
  logic signed [15:0] tap_im [2][N];

  for (genvar m = 0; m < N; m++) begin : g_regressor
    localparam int BASE = 28 * (m % TAPS) + 14 * (m / TAPS);
    assign sample_re[m] = window[BASE +: 7];
    assign sample_im[m] = window[BASE + 7 +: 7];
  end

  for (genvar o = 0; o < 2; o++) begin : g_output_taps
    for (genvar m = 0; m < N; m++) begin : g_tap
      assign tap_re[o][m] = taps[32 * (o * N + m) +: 16];
      assign tap_im[o][m] = taps[32 * (o * N + m) + 16 +: 16];
    end
  end

  // real products of conj(w) u
  logic signed [PRODUCT_WIDTH-1:0] product_rr [2][N];
  logic signed [PRODUCT_WIDTH-1:0] product_ii [2][N];
  logic signed [PRODUCT_WIDTH-1:0] product_ri [2][N];
  logic signed [PRODUCT_WIDTH-1:0] product_ir [2][N];

  for (genvar o = 0; o < 2; o++) begin : g_output_products
    for (genvar m = 0; m < N; m++) begin : g_product
      always_ff @(posedge dsp_clk) begin
        product_rr[o][m] <= tap_re[o][m] * sample_re[m];
        product_ii[o][m] <= tap_im[o][m] * sample_im[m];
        product_ri[o][m] <= tap_re[o][m] * sample_im[m];
        product_ir[o][m] <= tap_im[o][m] * sample_re[m];
      end
    end
  end

  // per component: sums, rounding, saturation, slicer and error
  logic signed [PARTIAL_WIDTH-1:0]   partial [4][2];
  logic signed [ACC_WIDTH-SHIFT-1:0] scaled [4];
  logic signed [7:0]                 result [4][5:7];

  for (genvar c = 0; c < 4; c++) begin : g_component
    localparam int FILTER = c / 2;

    // partial sums over the x and y samples
    for (genvar p = 0; p < 2; p++) begin : g_polarization
      logic signed [PARTIAL_WIDTH-1:0] sum;

      always_comb begin
        sum = '0;
        for (int d = 0; d < TAPS; d++) begin
          if (c % 2 == 0)
            sum = sum + PARTIAL_WIDTH'(product_rr[FILTER][p * TAPS + d]) + PARTIAL_WIDTH'(product_ii[FILTER][p * TAPS + d]);
          else
            sum = sum + PARTIAL_WIDTH'(product_ri[FILTER][p * TAPS + d]) - PARTIAL_WIDTH'(product_ir[FILTER][p * TAPS + d]);
        end
      end

      always_ff @(posedge dsp_clk)
        partial[c][p] <= sum;
    end

    // rounding bias of rnd(acc, 14) folded into the final sum
    logic signed [ACC_WIDTH-1:0] acc;

    assign acc = partial[c][0] + partial[c][1] + ACC_WIDTH'(1 << (SHIFT - 1));

    always_ff @(posedge dsp_clk)
      scaled[c] <= (ACC_WIDTH - SHIFT)'(acc >>> SHIFT);

    // saturation
    logic signed [7:0] clamped;

    always_comb begin
      if (scaled[c] > 127)
        clamped = 8'sd127;
      else if (scaled[c] < -128)
        clamped = -8'sd128;
      else
        clamped = scaled[c][7:0];
    end

    // two spare stages pad the lane to its eight cycles
    always_ff @(posedge dsp_clk) begin
      result[c][5] <= clamped;
      result[c][6] <= result[c][5];
      result[c][7] <= result[c][6];
    end

    // slicer and error
    logic               negative_reference;
    logic signed [11:0] reference;
    logic signed [11:0] error;

    assign negative_reference = preamble_stage[7] ? pilot_stage[7][c] : result[c][7][7];
    assign reference = negative_reference ? -12'sd32 : 12'sd32;
    assign error = reference - 12'(result[c][7]);

    always_ff @(posedge dsp_clk) begin
      sym_data[8 * c +: 8] <= result[c][7];
      upd_error[12 * c +: 12] <= error;
    end
  end

  // output flags
  always_ff @(posedge dsp_clk) begin
    if (!reset_n) begin
      sym_valid <= 1'b0;
      sym_burst_start <= 1'b0;
      sym_burst_end <= 1'b0;
      upd_valid <= 1'b0;
    end else begin
      sym_valid <= valid_stage[7];
      sym_burst_start <= start_stage[7];
      sym_burst_end <= end_stage[7];
      upd_valid <= valid_stage[7];
    end
  end

endmodule

`default_nettype wire

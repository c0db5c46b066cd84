module lane_start_miter #(
  parameter integer MIN_LOW_STEPS = 32
) (
  input wire         dsp_clk,
  input wire         mac_clk,
  input wire         scan_clk,
  input wire         dsp_rst_n,
  input wire         mac_rst_n,
  input wire [223:0] smp_data,
  input wire         smp_valid,
  input wire         smp_burst_start,
  input wire         smp_burst_end,
  input wire [63:0]  s_axis_tdata,
  input wire [7:0]   s_axis_tkeep,
  input wire         s_axis_tlast,
  input wire         s_axis_tvalid,
  input wire         m_axis_tready,
  input wire         scan_mode,
  input wire         scan_en,
  input wire [95:0]  scan_in
);

  wire gold_start;
  wire mutant_start;

  tarn_eq_gold u_gold (
    .dsp_clk         (dsp_clk),
    .mac_clk         (mac_clk),
    .scan_clk        (scan_clk),
    .dsp_rst_n       (dsp_rst_n),
    .mac_rst_n       (mac_rst_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_burst_start (smp_burst_start),
    .smp_burst_end   (smp_burst_end),
    .sym_burst_start (gold_start),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in)
  );

  tarn_eq_mutant u_mutant (
    .dsp_clk         (dsp_clk),
    .mac_clk         (mac_clk),
    .scan_clk        (scan_clk),
    .dsp_rst_n       (dsp_rst_n),
    .mac_rst_n       (mac_rst_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_burst_start (smp_burst_start),
    .smp_burst_end   (smp_burst_end),
    .sym_burst_start (mutant_start),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in)
  );

  // One step of the global clock is half a dsp_clk period, and the reset pin
  // may move in any step, so its assertion is asynchronous to the clock.
  reg       started = 1'b0;
  reg       last_clk = 1'b0;
  reg       last_rst_n = 1'b0;
  reg [7:0] low_steps = 8'd0;
  reg [2:0] reset_edges = 3'd0;

  wire rising = started && dsp_clk && !last_clk;

  always @($global_clock) begin
    started <= 1'b1;
    last_clk <= dsp_clk;
    last_rst_n <= dsp_rst_n;

    if (dsp_rst_n)
      low_steps <= 8'd0;
    else if (low_steps != 8'hff)
      low_steps <= low_steps + 8'd1;

    if (rising && !dsp_rst_n && reset_edges != 3'd7)
      reset_edges <= reset_edges + 3'd1;
  end

  // functional mode, a free-running dsp_clk and a reset at power-up
  always @* begin
    assume (!scan_mode);
    assume (!scan_en);

    if (!started)
      assume (!dsp_rst_n);
    else
      assume (dsp_clk != last_clk);
  end

  // every reset lasts the minimum low time
  always @*
    if (started && dsp_rst_n && !last_rst_n)
      assume (low_steps >= MIN_LOW_STEPS);

  // The top's registers hold their reset values from the third edge of the
  // first reset, so the outputs are compared from its fourth edge on.
  always @*
    if (reset_edges >= 3'd4)
      assert (gold_start == mutant_start);

  // a burst start that reaches the output under the same assumptions
  always @*
    cover (reset_edges >= 3'd4 && gold_start && mutant_start);

endmodule

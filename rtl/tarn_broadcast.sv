`default_nettype none

module tarn_broadcast (
  input  wire            clk,
  input  wire            taps_clk,
  input  wire            rst_n,
  input  wire            load_context,
  input  wire [383:0]    context_taps,
  input  wire            load_update,
  input  wire [383:0]    update_taps,
  output logic [8*384-1:0] tap_data,
  output logic [7:0]     tap_load
);

  logic         stage1_load;
  logic [383:0] stage1_taps;

  // stage 1 beside the engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_load <= 1'b0;
    end else begin
      stage1_load <= load_context | load_update;
    end
  end

  // The tap words run on the engine's gated clock, which is open in every cycle
  // that a load or commit comes and in the cycle after, and rest between bursts.
  always_ff @(posedge taps_clk) begin
    if (load_context) begin
      stage1_taps <= context_taps;
    end else if (load_update) begin
      stage1_taps <= update_taps;
    end
  end

  // stage 2, one copy per lane in the side columns. The taps are copied in every
  // cycle of their clock, so that stage1_load drives no enables here; the lanes
  // take them only with tap_load.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tap_load[lane] <= 1'b0;
      end else begin
        tap_load[lane] <= stage1_load;
      end
    end

    always_ff @(posedge taps_clk) begin
      tap_data[384*lane +: 384] <= stage1_taps;
    end
  end

endmodule

`default_nettype wire

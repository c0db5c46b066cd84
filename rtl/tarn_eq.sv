`default_nettype none

module tarn_eq (
  input  wire          dsp_clk,
  input  wire          mac_clk,
  input  wire          scan_clk,
  input  wire          dsp_rst_n,
  input  wire          mac_rst_n,

  input  wire [223:0]  smp_data,
  input  wire          smp_valid,
  input  wire          smp_burst_start,
  input  wire          smp_burst_end,

  output logic [255:0] sym_data,
  output logic         sym_valid,
  output logic         sym_burst_start,
  output logic         sym_burst_end,

  input  wire [63:0]   s_axis_tdata,
  input  wire [7:0]    s_axis_tkeep,
  input  wire          s_axis_tlast,
  input  wire          s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  wire          m_axis_tready,

  input  wire          scan_mode,
  input  wire          scan_en,
  input  wire [95:0]   scan_in,
  output logic [95:0]  scan_out
);

  // clock roots
  wire dsp_root;
  wire mac_root;

  tarn_clock_mux u_dsp_clock_mux (
    .clk       (dsp_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (dsp_root)
  );

  tarn_clock_mux u_mac_clock_mux (
    .clk       (mac_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (mac_root)
  );

  // reset synchronizers
  wire both_rst_n = dsp_rst_n & mac_rst_n;
  wire dsp_sync_n;
  wire dsp_queue_sync_n;
  wire mac_sync_n;
  wire mac_queue_sync_n;

  tarn_reset_sync u_dsp_reset_sync (
    .clk    (dsp_root),
    .arst_n (dsp_rst_n),
    .rst_n  (dsp_sync_n)
  );

  // the crossings and the report queue are reset by either pin
  tarn_reset_sync u_dsp_queue_reset_sync (
    .clk    (dsp_root),
    .arst_n (both_rst_n),
    .rst_n  (dsp_queue_sync_n)
  );

  tarn_reset_sync u_mac_reset_sync (
    .clk    (mac_root),
    .arst_n (mac_rst_n),
    .rst_n  (mac_sync_n)
  );

  tarn_reset_sync u_mac_queue_reset_sync (
    .clk    (mac_root),
    .arst_n (both_rst_n),
    .rst_n  (mac_queue_sync_n)
  );

  // reset pipelines, two stages to each region
  logic       dsp_rst_stage;
  logic       core_rst_n;
  logic       engine_rst_n;
  logic [7:0] lane_rst_n;
  logic       dsp_queue_rst_stage;
  logic       dsp_queue_rst_n;
  logic       mac_rst_stage;
  logic       mac_core_rst_n;
  logic       mac_queue_rst_stage;
  logic       mac_queue_rst_n;

  always_ff @(posedge dsp_root) begin
    dsp_rst_stage <= dsp_sync_n;
    core_rst_n <= dsp_rst_stage;
    engine_rst_n <= dsp_rst_stage;
    lane_rst_n <= {8{dsp_rst_stage}};
    dsp_queue_rst_stage <= dsp_queue_sync_n;
    dsp_queue_rst_n <= dsp_queue_rst_stage;
  end

  always_ff @(posedge mac_root) begin
    mac_rst_stage <= mac_sync_n;
    mac_core_rst_n <= mac_rst_stage;
    mac_queue_rst_stage <= mac_queue_sync_n;
    mac_queue_rst_n <= mac_queue_rst_stage;
  end

  // gates stay open through the reset and 8 cycles after its release, so
  // that reset stages inside the gated regions see both edges of it
  logic [3:0] hold_count;

  always_ff @(posedge dsp_root) begin
    if (!dsp_sync_n) begin
      hold_count <= 4'd0;
    end else if (hold_count != 4'd8) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  wire hold_open = ~dsp_sync_n | (hold_count != 4'd8);

  // regional gates and their enable flops
  wire        lane_gate_next;
  wire        engine_gate_next;
  wire        sram_gate_next;
  logic [7:0] lane_enable;
  logic       engine_enable;
  logic       sram_enable;
  wire  [7:0] lane_clk;
  wire        engine_clk;
  wire        sram_clk;

  always_ff @(posedge dsp_root) begin
    lane_enable <= {8{lane_gate_next | hold_open}};
    engine_enable <= engine_gate_next | hold_open;
    sram_enable <= sram_gate_next | hold_open;
  end

  tarn_clock_gate u_lane_gate0 (
    .clk         (dsp_root),
    .enable      (lane_enable[0]),
    .test_enable (scan_en),
    .gclk        (lane_clk[0])
  );

  tarn_clock_gate u_lane_gate1 (
    .clk         (dsp_root),
    .enable      (lane_enable[1]),
    .test_enable (scan_en),
    .gclk        (lane_clk[1])
  );

  tarn_clock_gate u_lane_gate2 (
    .clk         (dsp_root),
    .enable      (lane_enable[2]),
    .test_enable (scan_en),
    .gclk        (lane_clk[2])
  );

  tarn_clock_gate u_lane_gate3 (
    .clk         (dsp_root),
    .enable      (lane_enable[3]),
    .test_enable (scan_en),
    .gclk        (lane_clk[3])
  );

  tarn_clock_gate u_lane_gate4 (
    .clk         (dsp_root),
    .enable      (lane_enable[4]),
    .test_enable (scan_en),
    .gclk        (lane_clk[4])
  );

  tarn_clock_gate u_lane_gate5 (
    .clk         (dsp_root),
    .enable      (lane_enable[5]),
    .test_enable (scan_en),
    .gclk        (lane_clk[5])
  );

  tarn_clock_gate u_lane_gate6 (
    .clk         (dsp_root),
    .enable      (lane_enable[6]),
    .test_enable (scan_en),
    .gclk        (lane_clk[6])
  );

  tarn_clock_gate u_lane_gate7 (
    .clk         (dsp_root),
    .enable      (lane_enable[7]),
    .test_enable (scan_en),
    .gclk        (lane_clk[7])
  );
  tarn_clock_gate u_engine_gate (
    .clk         (dsp_root),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gclk        (engine_clk)
  );

  tarn_clock_gate u_sram_gate (
    .clk         (dsp_root),
    .enable      (sram_enable),
    .test_enable (scan_en),
    .gclk        (sram_clk)
  );

  // Leaf gates of the top's own registers. Each passes every edge at which
  // the registers behind it could take a value that an output uses: the
  // windows after a word that can start a burst or is inside one, or while a
  // reset holds the gates open, and the store data registers at the falling
  // edge after each engine edge.
  wire  word_taken;
  logic window_enable;
  logic store_enable;
  wire  window_clk;
  wire  store_clk;

  always_ff @(posedge dsp_root) begin
    window_enable <= word_taken;
    store_enable <= engine_gate_next | hold_open;
  end

  tarn_clock_gate u_window_gate (
    .clk         (dsp_root),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  tarn_clock_gate u_store_gate (
    .clk         (dsp_root),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gclk        (store_clk)
  );

  // sample side
  wire           port_valid;
  wire           port_start;
  wire           port_end;
  wire           word_in_burst;
  wire           word_first;
  wire           word_last;
  wire           word_preamble;
  wire [8*84-1:0] win_data;
  wire [8*4-1:0] win_pilot;
  wire [7:0]     win_valid;
  wire [7:0]     win_burst_start;
  wire [7:0]     win_burst_end;
  wire [7:0]     win_preamble;

  tarn_front u_front (
    .clk             (dsp_root),
    .window_clk      (window_clk),
    .rst_n           (core_rst_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_burst_start (smp_burst_start),
    .smp_burst_end   (smp_burst_end),
    .port_valid      (port_valid),
    .port_start      (port_start),
    .port_end        (port_end),
    .word_in_burst   (word_in_burst),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_preamble   (word_preamble),
    .hold_open       (hold_open),
    .word_taken      (word_taken),
    .win_data        (win_data),
    .win_pilot       (win_pilot),
    .win_valid       (win_valid),
    .win_burst_start (win_burst_start),
    .win_burst_end   (win_burst_end),
    .win_preamble    (win_preamble)
  );

  // lanes
  wire [8*384-1:0] tap_data;
  wire [7:0]       tap_load;
  wire [255:0]     lane_sym_data;
  wire [7:0]       lane_sym_valid;
  wire [7:0]       lane_sym_start;
  wire [7:0]       lane_sym_end;
  wire [8*48-1:0]  lane_error;
  wire [7:0]       lane_error_valid;

  tarn_lane u_lane0 (
    .dsp_clk         (lane_clk[0]),
    .rst_n           (lane_rst_n[0]),
    .win_data        (win_data[84*0 +: 84]),
    .win_pilot       (win_pilot[4*0 +: 4]),
    .win_valid       (win_valid[0]),
    .win_burst_start (win_burst_start[0]),
    .win_burst_end   (win_burst_end[0]),
    .win_preamble    (win_preamble[0]),
    .tap_data        (tap_data[384*0 +: 384]),
    .tap_load        (tap_load[0]),
    .sym_data        (lane_sym_data[32*0 +: 32]),
    .sym_valid       (lane_sym_valid[0]),
    .sym_burst_start (lane_sym_start[0]),
    .sym_burst_end   (lane_sym_end[0]),
    .upd_error       (lane_error[48*0 +: 48]),
    .upd_valid       (lane_error_valid[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6*0 +: 6]),
    .scan_out        (scan_out[6*0 +: 6])
  );

  tarn_lane u_lane1 (
    .dsp_clk         (lane_clk[1]),
    .rst_n           (lane_rst_n[1]),
    .win_data        (win_data[84*1 +: 84]),
    .win_pilot       (win_pilot[4*1 +: 4]),
    .win_valid       (win_valid[1]),
    .win_burst_start (win_burst_start[1]),
    .win_burst_end   (win_burst_end[1]),
    .win_preamble    (win_preamble[1]),
    .tap_data        (tap_data[384*1 +: 384]),
    .tap_load        (tap_load[1]),
    .sym_data        (lane_sym_data[32*1 +: 32]),
    .sym_valid       (lane_sym_valid[1]),
    .sym_burst_start (lane_sym_start[1]),
    .sym_burst_end   (lane_sym_end[1]),
    .upd_error       (lane_error[48*1 +: 48]),
    .upd_valid       (lane_error_valid[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6*1 +: 6]),
    .scan_out        (scan_out[6*1 +: 6])
  );

  tarn_lane u_lane2 (
    .dsp_clk         (lane_clk[2]),
    .rst_n           (lane_rst_n[2]),
    .win_data        (win_data[84*2 +: 84]),
    .win_pilot       (win_pilot[4*2 +: 4]),
    .win_valid       (win_valid[2]),
    .win_burst_start (win_burst_start[2]),
    .win_burst_end   (win_burst_end[2]),
    .win_preamble    (win_preamble[2]),
    .tap_data        (tap_data[384*2 +: 384]),
    .tap_load        (tap_load[2]),
    .sym_data        (lane_sym_data[32*2 +: 32]),
    .sym_valid       (lane_sym_valid[2]),
    .sym_burst_start (lane_sym_start[2]),
    .sym_burst_end   (lane_sym_end[2]),
    .upd_error       (lane_error[48*2 +: 48]),
    .upd_valid       (lane_error_valid[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6*2 +: 6]),
    .scan_out        (scan_out[6*2 +: 6])
  );

  tarn_lane u_lane3 (
    .dsp_clk         (lane_clk[3]),
    .rst_n           (lane_rst_n[3]),
    .win_data        (win_data[84*3 +: 84]),
    .win_pilot       (win_pilot[4*3 +: 4]),
    .win_valid       (win_valid[3]),
    .win_burst_start (win_burst_start[3]),
    .win_burst_end   (win_burst_end[3]),
    .win_preamble    (win_preamble[3]),
    .tap_data        (tap_data[384*3 +: 384]),
    .tap_load        (tap_load[3]),
    .sym_data        (lane_sym_data[32*3 +: 32]),
    .sym_valid       (lane_sym_valid[3]),
    .sym_burst_start (lane_sym_start[3]),
    .sym_burst_end   (lane_sym_end[3]),
    .upd_error       (lane_error[48*3 +: 48]),
    .upd_valid       (lane_error_valid[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6*3 +: 6]),
    .scan_out        (scan_out[6*3 +: 6])
  );

  tarn_lane u_lane4 (
    .dsp_clk         (lane_clk[4]),
    .rst_n           (lane_rst_n[4]),
    .win_data        (win_data[84*4 +: 84]),
    .win_pilot       (win_pilot[4*4 +: 4]),
    .win_valid       (win_valid[4]),
    .win_burst_start (win_burst_start[4]),
    .win_burst_end   (win_burst_end[4]),
    .win_preamble    (win_preamble[4]),
    .tap_data        (tap_data[384*4 +: 384]),
    .tap_load        (tap_load[4]),
    .sym_data        (lane_sym_data[32*4 +: 32]),
    .sym_valid       (lane_sym_valid[4]),
    .sym_burst_start (lane_sym_start[4]),
    .sym_burst_end   (lane_sym_end[4]),
    .upd_error       (lane_error[48*4 +: 48]),
    .upd_valid       (lane_error_valid[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6*4 +: 6]),
    .scan_out        (scan_out[6*4 +: 6])
  );

  tarn_lane u_lane5 (
    .dsp_clk         (lane_clk[5]),
    .rst_n           (lane_rst_n[5]),
    .win_data        (win_data[84*5 +: 84]),
    .win_pilot       (win_pilot[4*5 +: 4]),
    .win_valid       (win_valid[5]),
    .win_burst_start (win_burst_start[5]),
    .win_burst_end   (win_burst_end[5]),
    .win_preamble    (win_preamble[5]),
    .tap_data        (tap_data[384*5 +: 384]),
    .tap_load        (tap_load[5]),
    .sym_data        (lane_sym_data[32*5 +: 32]),
    .sym_valid       (lane_sym_valid[5]),
    .sym_burst_start (lane_sym_start[5]),
    .sym_burst_end   (lane_sym_end[5]),
    .upd_error       (lane_error[48*5 +: 48]),
    .upd_valid       (lane_error_valid[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6*5 +: 6]),
    .scan_out        (scan_out[6*5 +: 6])
  );

  tarn_lane u_lane6 (
    .dsp_clk         (lane_clk[6]),
    .rst_n           (lane_rst_n[6]),
    .win_data        (win_data[84*6 +: 84]),
    .win_pilot       (win_pilot[4*6 +: 4]),
    .win_valid       (win_valid[6]),
    .win_burst_start (win_burst_start[6]),
    .win_burst_end   (win_burst_end[6]),
    .win_preamble    (win_preamble[6]),
    .tap_data        (tap_data[384*6 +: 384]),
    .tap_load        (tap_load[6]),
    .sym_data        (lane_sym_data[32*6 +: 32]),
    .sym_valid       (lane_sym_valid[6]),
    .sym_burst_start (lane_sym_start[6]),
    .sym_burst_end   (lane_sym_end[6]),
    .upd_error       (lane_error[48*6 +: 48]),
    .upd_valid       (lane_error_valid[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6*6 +: 6]),
    .scan_out        (scan_out[6*6 +: 6])
  );

  tarn_lane u_lane7 (
    .dsp_clk         (lane_clk[7]),
    .rst_n           (lane_rst_n[7]),
    .win_data        (win_data[84*7 +: 84]),
    .win_pilot       (win_pilot[4*7 +: 4]),
    .win_valid       (win_valid[7]),
    .win_burst_start (win_burst_start[7]),
    .win_burst_end   (win_burst_end[7]),
    .win_preamble    (win_preamble[7]),
    .tap_data        (tap_data[384*7 +: 384]),
    .tap_load        (tap_load[7]),
    .sym_data        (lane_sym_data[32*7 +: 32]),
    .sym_valid       (lane_sym_valid[7]),
    .sym_burst_start (lane_sym_start[7]),
    .sym_burst_end   (lane_sym_end[7]),
    .upd_error       (lane_error[48*7 +: 48]),
    .upd_valid       (lane_error_valid[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6*7 +: 6]),
    .scan_out        (scan_out[6*7 +: 6])
  );
  assign scan_out[95:48] = '0;

  tarn_back u_back (
    .clk             (dsp_root),
    .rst_n           (core_rst_n),
    .lane_sym_data   (lane_sym_data),
    .lane_sym_valid  (lane_sym_valid),
    .lane_sym_start  (lane_sym_start),
    .lane_sym_end    (lane_sym_end),
    .sym_data        (sym_data),
    .sym_valid       (sym_valid),
    .sym_burst_start (sym_burst_start),
    .sym_burst_end   (sym_burst_end)
  );

  // stream side and crossings
  wire         desc_write;
  wire [55:0]  desc_in;
  wire         desc_full;
  wire         desc_empty;
  wire [55:0]  desc_out;
  wire         desc_read;
  wire         config_write;
  wire [25:0]  config_in;
  wire [2:0]   config_count;
  wire         config_empty;
  wire [25:0]  config_out;
  wire         config_read;
  wire         align_write;
  wire [31:0]  align_in;
  wire [2:0]   align_count;
  wire         align_empty;
  wire [31:0]  align_out;
  wire         align_read;
  wire         report_write;
  wire [111:0] report_in;
  wire         report_full;
  wire         report_empty;
  wire [111:0] report_out;
  wire         report_read;
  wire [7:0]   desc_dropped;
  wire         desc_dropped_take;

  tarn_axis_rx u_axis_rx (
    .clk               (mac_root),
    .rst_n             (mac_core_rst_n),
    .link_alive        (mac_sync_n),
    .link_up           (mac_queue_rst_stage),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .desc_write        (desc_write),
    .desc_data         (desc_in),
    .desc_full         (desc_full),
    .config_write      (config_write),
    .config_data       (config_in),
    .config_count      (config_count),
    .align_write       (align_write),
    .align_data        (align_in),
    .align_count       (align_count),
    .desc_dropped      (desc_dropped),
    .desc_dropped_take (desc_dropped_take)
  );

  wire [3:0]   desc_count;
  wire         config_full;
  wire         align_full;
  wire [2:0]   report_count;

  tarn_async_fifo #(.WIDTH(56), .DEPTH_LOG2(3)) u_desc_fifo (
    .wr_clk     (mac_root),
    .wr_mem_clk (mac_root),
    .wr_rst_n   (mac_queue_rst_n),
    .wr_en      (desc_write),
    .wr_data    (desc_in),
    .wr_full    (desc_full),
    .wr_count   (desc_count),
    .rd_clk     (dsp_root),
    .rd_rst_n   (dsp_queue_rst_n),
    .rd_en      (desc_read),
    .rd_data    (desc_out),
    .rd_empty   (desc_empty)
  );

  tarn_async_fifo #(.WIDTH(26), .DEPTH_LOG2(2)) u_config_fifo (
    .wr_clk     (mac_root),
    .wr_mem_clk (mac_root),
    .wr_rst_n   (mac_queue_rst_n),
    .wr_en      (config_write),
    .wr_data    (config_in),
    .wr_full    (config_full),
    .wr_count   (config_count),
    .rd_clk     (dsp_root),
    .rd_rst_n   (dsp_queue_rst_n),
    .rd_en      (config_read),
    .rd_data    (config_out),
    .rd_empty   (config_empty)
  );

  tarn_async_fifo #(.WIDTH(32), .DEPTH_LOG2(2)) u_align_fifo (
    .wr_clk     (mac_root),
    .wr_mem_clk (mac_root),
    .wr_rst_n   (mac_queue_rst_n),
    .wr_en      (align_write),
    .wr_data    (align_in),
    .wr_full    (align_full),
    .wr_count   (align_count),
    .rd_clk     (dsp_root),
    .rd_rst_n   (dsp_queue_rst_n),
    .rd_en      (align_read),
    .rd_data    (align_out),
    .rd_empty   (align_empty)
  );

  // The report words are written only in the cycle after a burst's last word,
  // so their leaf gate opens then, one cycle after word_last.
  logic report_enable;
  wire  report_clk;

  always_ff @(posedge dsp_root) begin
    report_enable <= word_last;
  end

  tarn_clock_gate u_report_gate (
    .clk         (dsp_root),
    .enable      (report_enable),
    .test_enable (scan_en),
    .gclk        (report_clk)
  );

  tarn_async_fifo #(.WIDTH(112), .DEPTH_LOG2(2)) u_report_fifo (
    .wr_clk     (dsp_root),
    .wr_mem_clk (report_clk),
    .wr_rst_n   (dsp_queue_rst_n),
    .wr_en      (report_write),
    .wr_data    (report_in),
    .wr_full    (report_full),
    .wr_count   (report_count),
    .rd_clk     (mac_root),
    .rd_rst_n   (mac_queue_rst_n),
    .rd_en      (report_read),
    .rd_data    (report_out),
    .rd_empty   (report_empty)
  );

  tarn_axis_tx u_axis_tx (
    .clk               (mac_root),
    .rst_n             (mac_core_rst_n),
    .link_alive        (mac_sync_n),
    .report_empty      (report_empty),
    .report_data       (report_out),
    .report_read       (report_read),
    .desc_dropped      (desc_dropped),
    .desc_dropped_take (desc_dropped_take),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready)
  );

  // burst controller
  wire          sram_access;
  wire          sram_write;
  wire [7:0]    sram_address;
  wire [15:0]   store_count;
  wire          context_capture;
  wire          context_use_stored;
  wire [15:0]   read_count;
  wire [23:0]   delta;
  wire          engine_load;
  wire          engine_capture;
  wire [83:0]   engine_window;
  wire          engine_error_valid;
  wire [47:0]   engine_error;
  wire          engine_commit;
  wire          engine_abort;
  wire          engine_clamped;
  wire [15:0]   lambda;
  wire [17:0]   lambda_inv;

  tarn_ctrl u_ctrl (
    .clk                (dsp_root),
    .rst_n              (core_rst_n),
    .smp_valid          (smp_valid),
    .smp_burst_start    (smp_burst_start),
    .smp_burst_end      (smp_burst_end),
    .port_end           (port_end),
    .word_in_burst      (word_in_burst),
    .word_first         (word_first),
    .word_last          (word_last),
    .word_preamble      (word_preamble),
    .lane_gate_next     (lane_gate_next),
    .engine_gate_next   (engine_gate_next),
    .sram_gate_next     (sram_gate_next),
    .desc_empty         (desc_empty),
    .desc_data          (desc_out),
    .desc_read          (desc_read),
    .config_empty       (config_empty),
    .config_data        (config_out),
    .config_read        (config_read),
    .align_empty        (align_empty),
    .align_data         (align_out),
    .align_read         (align_read),
    .report_ready       (dsp_queue_rst_n),
    .report_full        (report_full),
    .report_write       (report_write),
    .report_data        (report_in),
    .sram_access        (sram_access),
    .sram_write         (sram_write),
    .sram_address       (sram_address),
    .store_count        (store_count),
    .context_capture    (context_capture),
    .context_use_stored (context_use_stored),
    .read_count         (read_count),
    .delta              (delta),
    .win_data           (win_data),
    .lane_error         (lane_error),
    .engine_load        (engine_load),
    .engine_capture     (engine_capture),
    .engine_window      (engine_window),
    .engine_error_valid (engine_error_valid),
    .engine_error       (engine_error),
    .engine_commit      (engine_commit),
    .engine_abort       (engine_abort),
    .engine_clamped     (engine_clamped),
    .lambda             (lambda),
    .lambda_inv         (lambda_inv)
  );

  // context memory
  wire [1007:0] context_p;
  wire [383:0]  context_taps;
  wire [1007:0] engine_p;
  wire [383:0]  engine_taps;
  wire [383:0]  engine_taps_next;
  wire          engine_ready;

  tarn_context u_context (
    .clk        (dsp_root),
    .store_clk  (store_clk),
    .sram_clk   (sram_clk),
    .scan_mode  (scan_mode),
    .access     (sram_access),
    .write      (sram_write),
    .address    (sram_address),
    .write_word ({engine_taps, store_count, engine_p}),
    .capture    (context_capture),
    .use_stored (context_use_stored),
    .delta      (delta),
    .p          (context_p),
    .taps       (context_taps),
    .read_count (read_count)
  );

  // update engine and tap broadcast
  tarn_rls #(.TAPS(3)) u_rls (
    .clk         (engine_clk),
    .rst_n       (engine_rst_n),
    .load        (engine_load),
    .p_in        (context_p),
    .taps_in     (context_taps),
    .lambda      (lambda),
    .lambda_inv  (lambda_inv),
    .capture     (engine_capture),
    .window      (engine_window),
    .error_valid (engine_error_valid),
    .error       (engine_error),
    .commit      (engine_commit),
    .abort       (engine_abort),
    .p_out       (engine_p),
    .taps_out    (engine_taps),
    .taps_next   (engine_taps_next),
    .ready       (engine_ready),
    .clamped     (engine_clamped)
  );

  tarn_broadcast u_broadcast (
    .clk          (dsp_root),
    .taps_clk     (engine_clk),
    .rst_n        (core_rst_n),
    .load_context (engine_load),
    .context_taps (context_taps),
    .load_update  (engine_commit),
    .update_taps  (engine_taps_next),
    .tap_data     (tap_data),
    .tap_load     (tap_load)
  );

  // verilator lint_off UNUSEDSIGNAL
  wire unused = &{1'b0, s_axis_tkeep, scan_in[95:48], port_valid, port_start, lane_error_valid,
                  engine_ready, desc_count, config_full, align_full, report_count};
  // verilator lint_on UNUSEDSIGNAL

endmodule

`default_nettype wire

`timescale 1ps/1ps

module reset_phantom_tb;

  localparam int DSP_PERIOD = 941;
  localparam int DSP_HIGH = 470;
  localparam int MAC_HALF = 1286;
  localparam int MAC_PERIOD = 2 * MAC_HALF;
  localparam int FIRST_EDGE = 1000;
  localparam int MAC_START = 1300;
  localparam int INPUT_DELAY = 50;
  localparam int DSP_RESET_CYCLES = 16;
  localparam int MAC_RESET_CYCLES = 8;
  localparam int START_CYCLES = 30;
  localparam int BURST_GAP = 16;
  localparam int LEAVE_CYCLES = 2000;
  localparam int IDLE_CYCLES = 200;
  localparam int MAX_FAILS = 200;

  // the fall's offset after a dsp_clk edge and after a mac_clk edge
  localparam int DSP_OFFSETS [12] = '{30, 110, 190, 270, 350, 430, 520, 600, 680, 760, 840, 900};
  localparam int MAC_OFFSETS [12] = '{60, 160, 280, 450, 700, 950, 1200, 1450, 1700, 1950, 2200, 2450};
  localparam int RESETS = 144;

  logic dsp_clk;
  logic mac_clk;
  logic scan_clk;
  logic dsp_rst_n;
  logic mac_rst_n;
  logic [223:0] smp_data;
  logic smp_valid;
  logic smp_burst_start;
  logic smp_burst_end;
  wire [255:0] sym_data;
  wire sym_valid;
  wire sym_burst_start;
  wire sym_burst_end;
  logic [63:0] s_axis_tdata;
  logic [7:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready;
  logic scan_mode;
  logic scan_en;
  logic [95:0] scan_in;
  wire [95:0] scan_out;

  tarn_eq dut (
    .dsp_clk(dsp_clk),
    .mac_clk(mac_clk),
    .scan_clk(scan_clk),
    .dsp_rst_n(dsp_rst_n),
    .mac_rst_n(mac_rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_burst_start(smp_burst_start),
    .smp_burst_end(smp_burst_end),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .sym_burst_start(sym_burst_start),
    .sym_burst_end(sym_burst_end),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  int fails = 0;
  int reset_index = -1;

  task automatic fail(string message);
    fails++;
    if (fails <= MAX_FAILS)
      $display("BENCH FAIL phantom reset %0d: %s", reset_index, message);
    if (fails == MAX_FAILS)
      $fatal(1, "BENCH FAIL stopped after %0d failures", fails);
  endtask

  // clocks
  int mac_edges = 0;

  initial begin
    dsp_clk = 0;
    #(FIRST_EDGE);
    forever begin
      dsp_clk = 1;
      #(DSP_HIGH);
      dsp_clk = 0;
      #(DSP_PERIOD - DSP_HIGH);
    end
  end

  initial begin
    mac_clk = 0;
    #(MAC_START);
    forever begin
      mac_edges++;
      mac_clk = 1;
      #(MAC_HALF);
      mac_clk = 0;
      #(MAC_HALF);
    end
  end

  function automatic longint next_mac_edge(longint after);
    longint edges;
    edges = (after - MAC_START) / MAC_PERIOD + 1;
    return MAC_START + edges * MAC_PERIOD;
  endfunction

  function automatic int dsp_phase(longint at);
    return int'((at - FIRST_EDGE) % DSP_PERIOD);
  endfunction

  function automatic int mac_phase(longint at);
    return int'((at - MAC_START) % MAC_PERIOD);
  endfunction

  // first fall at or after the given time with both offsets as asked
  function automatic longint phantom_fall(longint after, int dsp_offset, int mac_offset);
    longint at;
    at = next_mac_edge(after) + mac_offset;
    while (dsp_phase(at) != dsp_offset)
      at += MAC_PERIOD;
    return at;
  endfunction

  // both resets at their minimum length, released in their own domains
  task automatic power_up();
    dsp_rst_n = 0;
    mac_rst_n = 0;
    fork
      begin
        repeat (DSP_RESET_CYCLES) @(posedge dsp_clk);
        #(INPUT_DELAY);
        dsp_rst_n = 1;
      end
      begin
        repeat (MAC_RESET_CYCLES) @(posedge mac_clk);
        #(INPUT_DELAY);
        mac_rst_n = 1;
      end
    join
    repeat (START_CYCLES) @(posedge dsp_clk);
    #(INPUT_DELAY);
  endtask

  // Report monitor. A beat may leave only while a burst driven since the last
  // fall still owes its report. m_axis_tready stays high, so every valid beat
  // leaves at the next rising edge, and the values at the falling edge are the
  // ones that edge takes.
  int pending = 0;
  int report_beat = 0;
  int reports_left = 0;
  int phantoms = 0;
  int fall_edges = 0;
  int fall_dsp_offset = 0;
  int fall_mac_offset = 0;
  bit phantom_seen = 0;
  bit watching = 0;

  always @(negedge mac_clk) begin
    if (watching && m_axis_tvalid !== 1'b0) begin
      if (pending == 0) begin
        if (!phantom_seen) begin
          phantoms++;
          fail($sformatf("m_axis_tvalid with no burst pending (beat %h, valid %b) at the mac_clk edge %0d after the fall, %0d ps after dsp_clk and %0d ps after mac_clk",
                         m_axis_tdata, m_axis_tvalid, mac_edges - fall_edges, fall_dsp_offset, fall_mac_offset));
        end
        phantom_seen = 1;
      end else begin
        check_report_beat();
        report_beat = (report_beat + 1) % 4;
        if (m_axis_tlast === 1'b1) begin
          pending--;
          reports_left++;
        end
      end
    end
  end

  // unannounced one-word runt: ONU 0, no updates, nothing dropped or missed
  task automatic check_report_beat();
    logic [31:0] expected;
    case (report_beat)
      0: expected = 32'h0000_0400;
      1: expected = 32'h0001_0000;
      default: expected = 32'h0;
    endcase
    if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== expected || m_axis_tlast !== (report_beat == 3))
      fail($sformatf("report beat %0d expected %h last %b, got %h last %b valid %b",
                     report_beat, expected, report_beat == 3, m_axis_tdata, m_axis_tlast, m_axis_tvalid));
  endtask

  task automatic one_word_burst();
    @(posedge dsp_clk);
    #(INPUT_DELAY);
    smp_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    smp_valid = 1;
    smp_burst_start = 1;
    smp_burst_end = 1;
    pending++;
    @(posedge dsp_clk);
    #(INPUT_DELAY);
    smp_valid = 0;
    smp_burst_start = 0;
    smp_burst_end = 0;
    repeat (BURST_GAP) @(posedge dsp_clk);
  endtask

  task automatic dsp_reset_alone(longint at);
    #(at - $time);
    dsp_rst_n = 0;
    fall_edges = mac_edges;
    #(DSP_RESET_CYCLES * DSP_PERIOD);
    dsp_rst_n = 1;
  endtask

  task automatic phantom_test();
    int bursts = 0;
    int left = 0;
    int third_first = 0;
    int third_first_phantoms = 0;
    int placed = 0;
    m_axis_tready = 1;
    power_up();
    watching = 1;

    for (int i = 0; i < RESETS; i++) begin
      int k;
      int waited;
      bit third_before;
      longint fall;
      reset_index = i;
      reports_left = 0;
      report_beat = 0;

      // The pointers wrap at 8, so k is never a multiple of 8 and the write
      // pointer's jump to zero at the fall is always a change the read side
      // could take as a write.
      k = 1 + i % 7 + 8 * ((i / 7) % 2);
      repeat (k) one_word_burst();
      bursts += k;
      waited = 0;
      while (pending > 0 && waited < LEAVE_CYCLES) begin
        @(posedge dsp_clk);
        waited++;
      end
      left += reports_left;
      if (reports_left != k)
        fail($sformatf("%0d of %0d reports left before the fall", reports_left, k));
      repeat (IDLE_CYCLES) @(posedge dsp_clk);

      // the fall, and whether the write side clears before mac_clk rises
      fall_dsp_offset = DSP_OFFSETS[i % 12];
      fall_mac_offset = MAC_OFFSETS[i / 12];
      fall = phantom_fall($time, fall_dsp_offset, fall_mac_offset);
      third_before = (DSP_PERIOD - fall_dsp_offset) + 2 * DSP_PERIOD < MAC_PERIOD - fall_mac_offset;
      if (third_before) begin
        third_first++;
        if (fall_dsp_offset >= 500 && fall_dsp_offset <= 900 && fall_mac_offset >= 50 && fall_mac_offset <= 300)
          placed++;
      end
      phantom_seen = 0;
      pending = 0;
      report_beat = 0;
      dsp_reset_alone(fall);
      if (dsp_phase(fall) != fall_dsp_offset || mac_phase(fall) != fall_mac_offset)
        fail($sformatf("fall at %0d ps lies %0d ps after dsp_clk and %0d ps after mac_clk",
                       fall, dsp_phase(fall), mac_phase(fall)));
      repeat (START_CYCLES) @(posedge dsp_clk);
      #(INPUT_DELAY);
      if (phantom_seen && third_before)
        third_first_phantoms++;
    end
    repeat (100) @(posedge mac_clk);

    $display("phantom: %0d resets, %0d reports of %0d one-word bursts left before the falls",
             RESETS, left, bursts);
    $display("phantom: %0d falls with the third dsp_clk edge before the first mac_clk edge, %0d of them 500 to 900 ps after dsp_clk and 50 to 300 ps after mac_clk",
             third_first, placed);
    $display("phantom: %0d resets gave a report nobody built, %0d of them with the third dsp_clk edge first",
             phantoms, third_first_phantoms);
  endtask

  initial begin
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    dsp_rst_n = 1;
    mac_rst_n = 1;
    smp_data = '0;
    smp_valid = 0;
    smp_burst_start = 0;
    smp_burst_end = 0;
    s_axis_tdata = '0;
    s_axis_tkeep = '1;
    s_axis_tlast = 0;
    s_axis_tvalid = 0;
    m_axis_tready = 0;
    if (!$value$plusargs("test=%s", test_name))
      $fatal(1, "BENCH FAIL no +test=phantom given");
    if (test_name == "phantom")
      phantom_test();
    else
      $fatal(1, "BENCH FAIL unknown test %s", test_name);
    if (fails > 0)
      $fatal(1, "BENCH FAIL %s: %0d failures", test_name, fails);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(64'd1_000_000_000);
    $fatal(1, "BENCH FAIL watchdog: the run did not end in 1 ms");
  end

endmodule

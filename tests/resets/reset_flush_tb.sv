`timescale 1ps/1ps

module reset_flush_tb;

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
  localparam int SETTLE_CYCLES = 40;
  localparam int DRAIN_CYCLES = 80;
  localparam int LEAVE_CYCLES = 200;
  // four in the report FIFO and one on m_axis
  localparam int HELD_LIMIT = 5;
  localparam int MAX_FAILS = 50;

  // rounds: bursts, m_axis_tready low while they run, dsp_rst_n alone after them,
  // and the fall's offset after a dsp_clk edge and after a mac_clk edge
  localparam int ROUNDS = 10;
  localparam int BURSTS [ROUNDS] = '{3, 5, 2, 3, 4, 5, 6, 2, 5, 6};
  localparam bit HOLD [ROUNDS] = '{0, 1, 1, 1, 1, 1, 1, 1, 1, 1};
  localparam bit FALL [ROUNDS] = '{1, 0, 1, 1, 1, 1, 1, 1, 1, 1};
  localparam int DSP_OFFSETS [ROUNDS] = '{350, 0, 30, 270, 520, 760, 900, 110, 430, 680};
  localparam int MAC_OFFSETS [ROUNDS] = '{700, 0, 60, 450, 950, 1450, 1950, 2450, 160, 1200};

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
  int round_index = -1;

  task automatic fail(string message);
    fails++;
    if (fails <= MAX_FAILS)
      $display("BENCH FAIL flush round %0d: %s", round_index, message);
    if (fails == MAX_FAILS)
      $fatal(1, "BENCH FAIL stopped after %0d failures", fails);
  endtask

  // clocks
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
  function automatic longint flush_fall(longint after, int dsp_offset, int mac_offset);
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

  task automatic set_tready(logic value);
    @(posedge mac_clk);
    #(INPUT_DELAY);
    m_axis_tready = value;
  endtask

  // Report monitor. A report may start only while one is owed: one for each
  // burst driven, and after a fall only the report already loaded. The values
  // seen at a falling edge are the ones that the next rising edge takes.
  int owed = 0;
  int report_beat = 0;
  int reports_started = 0;
  int reports_left = 0;
  bit watching = 0;
  bit phantom_seen = 0;

  always @(negedge mac_clk) begin
    if (watching && m_axis_tvalid && report_beat == 0 && owed == 0 && !phantom_seen) begin
      phantom_seen = 1;
      fail($sformatf("m_axis_tvalid with no report owed (beat %h, m_axis_tready %b) at %0d ps",
                     m_axis_tdata, m_axis_tready, $time));
    end
    if (watching && m_axis_tvalid && m_axis_tready) begin
      if (report_beat == 0) begin
        reports_started++;
        if (owed > 0)
          owed--;
      end
      check_report_beat();
      report_beat = (report_beat + 1) % 4;
      if (m_axis_tlast)
        reports_left++;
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
    if (report_beat == 0 && m_axis_tdata[7:0] !== 8'd0)
      fail($sformatf("report of ONU %0d, every burst run was unannounced", m_axis_tdata[7:0]));
    if (m_axis_tdata !== expected || m_axis_tlast !== (report_beat == 3))
      fail($sformatf("report beat %0d expected %h last %b, got %h last %b",
                     report_beat, expected, report_beat == 3, m_axis_tdata, m_axis_tlast));
  endtask

  task automatic one_word_burst();
    @(posedge dsp_clk);
    #(INPUT_DELAY);
    smp_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    smp_valid = 1;
    smp_burst_start = 1;
    smp_burst_end = 1;
    owed++;
    @(posedge dsp_clk);
    #(INPUT_DELAY);
    smp_valid = 0;
    smp_burst_start = 0;
    smp_burst_end = 0;
    repeat (BURST_GAP) @(posedge dsp_clk);
  endtask

  task automatic wait_owed(int cycles);
    int waited = 0;
    while ((owed > 0 || report_beat != 0) && waited < cycles) begin
      @(posedge mac_clk);
      waited++;
    end
    repeat (4) @(posedge mac_clk);
  endtask

  int total_bursts = 0;
  int total_before = 0;
  int total_after = 0;
  int total_loaded = 0;
  int total_flushed = 0;
  int total_held = 0;
  int total_new = 0;

  task automatic run_round(int index);
    int bursts;
    int left_before;
    int left_after;
    int left_start;
    int new_left;
    bit loaded = 0;
    longint fall = 0;
    round_index = index;
    bursts = BURSTS[index];
    phantom_seen = 0;

    set_tready(!HOLD[index]);
    left_start = reports_left;
    repeat (bursts) one_word_burst();
    total_bursts += bursts;
    repeat (SETTLE_CYCLES) @(posedge dsp_clk);
    if (!HOLD[index])
      wait_owed(LEAVE_CYCLES);
    left_before = reports_left - left_start;

    if (HOLD[index] && left_before != 0)
      fail($sformatf("%0d reports left while m_axis_tready was low", left_before));
    if (!HOLD[index] && left_before != bursts)
      fail($sformatf("%0d of %0d reports left before the fall with m_axis_tready high", left_before, bursts));
    if (HOLD[index] && m_axis_tvalid !== 1'b1)
      fail("no report was loaded on m_axis while m_axis_tready was low");

    // dsp_rst_n alone
    if (FALL[index]) begin
      fall = flush_fall($time, DSP_OFFSETS[index], MAC_OFFSETS[index]);
      #(fall - $time);
      if (dsp_phase(fall) != DSP_OFFSETS[index] || mac_phase(fall) != MAC_OFFSETS[index])
        fail($sformatf("fall at %0d ps lies %0d ps after dsp_clk and %0d ps after mac_clk",
                       fall, dsp_phase(fall), mac_phase(fall)));
      loaded = m_axis_tvalid === 1'b1;
      owed = loaded ? 1 : 0;
      left_start = reports_left;
      dsp_rst_n = 0;
      #(DSP_RESET_CYCLES * DSP_PERIOD);
      dsp_rst_n = 1;
      repeat (START_CYCLES) @(posedge dsp_clk);
    end

    set_tready(1);
    repeat (DRAIN_CYCLES) @(posedge mac_clk);
    @(negedge mac_clk);
    left_after = reports_left - left_start;
    if (report_beat != 0)
      fail($sformatf("a report stopped after beat %0d", report_beat - 1));
    if (m_axis_tvalid !== 1'b0)
      fail($sformatf("m_axis_tvalid still %b %0d mac_clk cycles after m_axis_tready rose",
                     m_axis_tvalid, DRAIN_CYCLES));

    if (FALL[index]) begin
      if (left_after > 1)
        fail($sformatf("%0d reports left after the fall, only the one loaded may (loaded %b, %0d bursts)",
                       left_after, loaded, bursts));
      else if (loaded && left_after == 0)
        fail("the report loaded on m_axis before the fall did not complete");
      else if (!loaded && left_after != 0)
        fail("a report left after the fall with none loaded before it");
      total_after += left_after;
      total_loaded += loaded;
      total_flushed += (bursts < HELD_LIMIT ? bursts : HELD_LIMIT) - left_before - left_after;
    end else begin
      if (left_after != (bursts < HELD_LIMIT ? bursts : HELD_LIMIT))
        fail($sformatf("%0d of %0d held reports left once m_axis_tready rose", left_after, bursts));
      total_held += left_after;
    end
    total_before += left_before;

    // a new burst reports as usual
    owed = 0;
    left_start = reports_left;
    one_word_burst();
    wait_owed(LEAVE_CYCLES);
    new_left = reports_left - left_start;
    if (new_left != 1)
      fail($sformatf("%0d reports left for the one burst after the round", new_left));
    total_new += new_left;

    if (FALL[index])
      $display("flush: round %0d, %0d bursts, m_axis_tready %0s, fall %0d ps after dsp_clk and %0d ps after mac_clk, loaded %b, %0d reports left before the fall, %0d after, %0d for the burst after",
               index, bursts, HOLD[index] ? "low" : "high", dsp_phase(fall), mac_phase(fall), loaded,
               left_before, left_after, new_left);
    else
      $display("flush: round %0d, %0d bursts, m_axis_tready low, no fall, %0d reports left once it rose, %0d for the burst after",
               index, bursts, left_after, new_left);
  endtask

  task automatic flush_test();
    m_axis_tready = 0;
    power_up();
    watching = 1;
    for (int i = 0; i < ROUNDS; i++)
      run_round(i);
    repeat (20) @(posedge mac_clk);
    $display("flush: %0d rounds, %0d one-word bursts, %0d reports left before the falls, %0d held reports left without a fall",
             ROUNDS, total_bursts, total_before, total_held);
    $display("flush: %0d reports loaded at a fall, %0d left after it, %0d flushed, %0d of %0d bursts after a round reported",
             total_loaded, total_after, total_flushed, total_new, ROUNDS);
    $display("flush: %0d reports started on m_axis, %0d completed", reports_started, reports_left);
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
      $fatal(1, "BENCH FAIL no +test=flush given");
    if (test_name == "flush")
      flush_test();
    else
      $fatal(1, "BENCH FAIL unknown test %s", test_name);
    if (fails > 0)
      $fatal(1, "BENCH FAIL %s: %0d failures", test_name, fails);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(64'd200_000_000);
    $fatal(1, "BENCH FAIL watchdog: the run did not end in 200 us");
  end

endmodule

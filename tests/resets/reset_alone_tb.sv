`timescale 1ps/1ps

module reset_alone_tb;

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
  localparam int MAX_FAILS = 200;

  // phantom sweep: the fall's offset after a dsp_clk edge and after a mac_clk edge
  localparam int DSP_OFFSETS [12] = '{30, 110, 190, 270, 350, 430, 520, 600, 680, 760, 840, 900};
  localparam int MAC_OFFSETS [12] = '{60, 160, 280, 450, 700, 950, 1200, 1450, 1700, 1950, 2200, 2450};
  localparam int PHANTOM_RESETS = 144;
  localparam int BURST_GAP = 16;
  localparam int IDLE_CYCLES = 200;

  // ready sweep: the fall's lead on the next mac_clk edge
  localparam int READY_PASSES = 2;
  localparam int READY_STEPS = 64;
  localparam int TREADY_DELAY = 500;

  // drops sweep: one-beat descriptors only, the lead over the whole mac_clk period
  localparam int DROPS_PASSES = 3;
  localparam int DROPS_STEPS = 64;
  localparam int DROPS_LEAD_STEP = 40;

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

  task automatic fail(string message);
    fails++;
    if (fails <= MAX_FAILS)
      $display("BENCH FAIL %s", message);
    if (fails == MAX_FAILS)
      $fatal(1, "BENCH FAIL stopped after %0d failures", fails);
  endtask

  // clocks
  longint mac_edge_time = -1;
  int mac_edges = 0;
  logic tready_late = 0;
  bit mac_counted = 0;
  logic [63:0] mac_counted_data;
  int mac_counted_number;
  int mac_sent = 0;
  int sequence_number = 0;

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

  // The MAC's view of each edge is taken here, just ahead of the edge, so that
  // no process at the edge itself can race it.
  initial begin
    mac_clk = 0;
    #(MAC_START);
    forever begin
      mac_counted = s_axis_tvalid && tready_late;
      mac_counted_data = s_axis_tdata;
      mac_counted_number = sequence_number;
      if (mac_counted)
        mac_sent++;
      mac_edge_time = $time;
      mac_edges++;
      mac_clk = 1;
      #(MAC_HALF);
      mac_clk = 0;
      #(MAC_HALF);
    end
  end

  // the MAC's flop sees s_axis_tready through 500 ps of wire and buffers
  always @(s_axis_tready)
    tready_late <= #(TREADY_DELAY) s_axis_tready;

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

  int fall_edges = 0;
  longint fall_time = -1;
  longint release_time = -1;

  task automatic dsp_reset_alone(longint at);
    #(at - $time);
    dsp_rst_n = 0;
    fall_edges = mac_edges;
    fall_time = at;
    release_time = at + DSP_RESET_CYCLES * DSP_PERIOD;
    #(DSP_RESET_CYCLES * DSP_PERIOD);
    dsp_rst_n = 1;
  endtask

  // Phantom reports. Every report must belong to a one-word burst driven
  // since the last reset, and each of those must leave before the next fall.
  int pending = 0;
  int reports_left = 0;
  int report_beat = 0;
  int phantoms = 0;
  int reset_index = -1;
  int fall_dsp_offset = 0;
  int fall_mac_offset = 0;
  bit phantom_seen = 0;
  bit watching = 0;

  always @(negedge mac_clk) begin
    if (watching && m_axis_tvalid && m_axis_tready) begin
      if (pending == 0) begin
        if (!phantom_seen) begin
          phantoms++;
          fail($sformatf("reset %0d: m_axis_tvalid with no burst pending (beat %h) at the mac_clk edge %0d after the fall, %0d ps after dsp_clk and %0d ps after mac_clk",
                         reset_index, m_axis_tdata, mac_edges - fall_edges, fall_dsp_offset, fall_mac_offset));
        end
        phantom_seen = 1;
      end else begin
        check_report_beat();
        report_beat = (report_beat + 1) % 4;
        if (m_axis_tlast) begin
          pending--;
          reports_left++;
        end
      end
    end
  end

  // unannounced one-word runt, no updates, nothing dropped or missed
  task automatic check_report_beat();
    logic [31:0] expected;
    case (report_beat)
      0: expected = 32'h0000_0400;
      1: expected = 32'h0001_0000;
      default: expected = 32'h0;
    endcase
    if (m_axis_tdata !== expected || m_axis_tlast !== (report_beat == 3))
      fail($sformatf("reset %0d: report beat %0d expected %h last %b, got %h last %b",
                     reset_index, report_beat, expected, report_beat == 3, m_axis_tdata, m_axis_tlast));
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

  // first fall at or after the given time with both offsets as asked
  function automatic longint phantom_fall(longint after, int dsp_offset, int mac_offset);
    longint at;
    at = next_mac_edge(after) + mac_offset;
    while (dsp_phase(at) != dsp_offset)
      at += MAC_PERIOD;
    return at;
  endfunction

  task automatic phantom_test();
    int placed = 0;
    int third_first = 0;
    int bursts = 0;
    int left = 0;
    m_axis_tready = 1;
    power_up();
    watching = 1;

    for (int i = 0; i < PHANTOM_RESETS; i++) begin
      int k;
      int waited;
      longint fall;
      k = 1 + i % 7 + 8 * ((i / 7) % 2);
      reset_index = i;
      reports_left = 0;
      report_beat = 0;

      // k reports since the reset, none a multiple of 8
      repeat (k) one_word_burst();
      bursts += k;
      waited = 0;
      while (pending > 0 && waited < 2000) begin
        @(posedge dsp_clk);
        waited++;
      end
      left += reports_left;
      if (reports_left != k)
        fail($sformatf("reset %0d: %0d of %0d reports left before the fall", i, reports_left, k));
      repeat (IDLE_CYCLES) @(posedge dsp_clk);

      // the fall, and whether it lies as in the fault
      fall_dsp_offset = DSP_OFFSETS[i % 12];
      fall_mac_offset = MAC_OFFSETS[i / 12];
      fall = phantom_fall($time, fall_dsp_offset, fall_mac_offset);
      if ((DSP_PERIOD - fall_dsp_offset) + 2 * DSP_PERIOD < MAC_PERIOD - fall_mac_offset) begin
        third_first++;
        if (fall_dsp_offset >= 500 && fall_dsp_offset <= 900 && fall_mac_offset >= 50 && fall_mac_offset <= 300)
          placed++;
      end
      phantom_seen = 0;
      pending = 0;
      dsp_reset_alone(fall);
      if (dsp_phase(fall) != fall_dsp_offset || mac_phase(fall) != fall_mac_offset)
        fail($sformatf("reset %0d: fall at %0d ps lies %0d ps after dsp_clk and %0d ps after mac_clk",
                       i, fall, dsp_phase(fall), mac_phase(fall)));
      repeat (START_CYCLES) @(posedge dsp_clk);
      #(INPUT_DELAY);
    end
    repeat (100) @(posedge mac_clk);

    $display("phantom: %0d resets, %0d reports of %0d one-word bursts left before the falls",
             PHANTOM_RESETS, left, bursts);
    $display("phantom: %0d falls with the third dsp_clk edge before the first mac_clk edge, %0d of them 500 to 900 ps after dsp_clk and 50 to 300 ps after mac_clk",
             third_first, placed);
    $display("phantom: %0d resets gave a report nobody built", phantoms);
  endtask

  // Ready against its delayed copy. The MAC offers beats without a gap and
  // counts one as sent where its copy of s_axis_tready was high at the edge.
  int packet_kind = 0;
  int packet_beat = 0;
  int packet_length = 1;
  int taken = 0;
  int taken_in_reset = 0;
  int ready_falls [5];
  bit offering = 0;
  bit judging = 0;
  bit ready_fell = 0;

  bit drops_mode = 0;

  // descriptor, descriptor of three beats, unknown type of four, alignment of
  // two, DELTA at its reset value, descriptor of six
  function automatic logic [63:0] beat_word(int kind, int beat, int number);
    if (beat > 0)
      return {32'(number), 16'hb0d7, 16'(beat)};
    case (kind)
      // in the drops run, a window 2^31 ahead, discarded as soon as it is at the head
      0: return {drops_mode, 31'(number), 16'h0040, 8'(number), 8'd1};
      1: return {32'(number), 16'h0100, 8'(number), 8'd1};
      2: return {32'(number), 16'h0000, 8'h00, 8'h7f};
      3: return {32'(number), 16'h0000, 8'h00, 8'd3};
      4: return {8'h00, 24'h100000, 16'h0000, 8'd2, 8'd2};
      default: return {32'(number), 16'h0020, 8'(number), 8'd1};
    endcase
  endfunction

  function automatic int kind_length(int kind);
    case (kind)
      0: return 1;
      1: return 3;
      2: return 4;
      3: return 2;
      4: return 1;
      default: return 6;
    endcase
  endfunction

  task automatic offer();
    s_axis_tdata = beat_word(packet_kind, packet_beat, sequence_number);
    s_axis_tlast = packet_beat == packet_length - 1;
    s_axis_tvalid = 1;
  endtask

  always @(posedge mac_clk) begin
    if (offering) begin
      #(INPUT_DELAY);
      if (mac_counted) begin
        sequence_number++;
        packet_beat++;
        if (packet_beat == packet_length) begin
          packet_beat = 0;
          packet_kind = drops_mode ? 0 : (packet_kind + 1) % 6;
          packet_length = kind_length(packet_kind);
        end
      end
      offer();
    end
  end

  // The descriptor queue never fills in this run, so no descriptor may be
  // counted as dropped at the input, around a reset or not.
  int descriptors_written = 0;
  bit drop_seen = 0;

  always @(negedge mac_clk) begin
    if (judging) begin
      if (dut.u_axis_rx.desc_write)
        descriptors_written++;
      if (dut.u_axis_rx.desc_dropped != 8'd0 && !drop_seen) begin
        drop_seen = 1;
        fail($sformatf("reset %0d: a descriptor was counted as dropped at the input at %0d ps (fall %0d ps before a mac_clk edge; write %0d read %0d seen %0d, resets %b%b, dsp_rst_n %b)",
                       reset_index, $time, fall_mac_offset, dut.u_desc_fifo.wr_bin, dut.u_desc_fifo.rd_bin,
                       dut.u_desc_fifo.rd_bin_at_wr, dut.u_desc_fifo.wr_rst_n, dut.u_desc_fifo.rd_rst_n, dsp_rst_n));
      end
      if (dut.u_axis_rx.beat_valid)
        taken++;
      if (dut.u_axis_rx.beat_valid && mac_edge_time > fall_time && mac_edge_time < release_time)
        taken_in_reset++;
      if (mac_counted && !dut.u_axis_rx.beat_valid)
        fail($sformatf("reset %0d: the MAC counted beat %0d as sent at the mac_clk edge at %0d ps, the receiver did not take it (fall %0d ps before the edge)",
                       reset_index, mac_counted_number, mac_edge_time, fall_mac_offset));
      else if (!mac_counted && dut.u_axis_rx.beat_valid)
        fail($sformatf("reset %0d: the receiver took beat %h at the mac_clk edge at %0d ps, which the MAC did not count as sent",
                       reset_index, dut.u_axis_rx.beat_data, mac_edge_time));
      else if (mac_counted && dut.u_axis_rx.beat_data !== mac_counted_data)
        fail($sformatf("reset %0d: the receiver took %h at the mac_clk edge at %0d ps, the MAC sent %h",
                       reset_index, dut.u_axis_rx.beat_data, mac_edge_time, mac_counted_data));
    end
  end

  always @(s_axis_tready) begin
    if (judging && mac_rst_n) begin
      if ($time != mac_edge_time)
        fail($sformatf("reset %0d: s_axis_tready went to %b at %0d ps, %0d ps after the mac_clk edge, between mac_clk edges",
                       reset_index, s_axis_tready, $time, $time - mac_edge_time));
      if (!s_axis_tready && !dsp_rst_n && !ready_fell) begin
        ready_fell = 1;
        ready_falls[mac_edges - fall_edges > 4 ? 4 : mac_edges - fall_edges]++;
      end
    end
  end

  task automatic ready_test();
    int lead;
    int waited;
    int fell = 0;
    int resets;
    resets = drops_mode ? DROPS_PASSES * DROPS_STEPS : READY_PASSES * READY_STEPS + 2;
    m_axis_tready = 1;
    power_up();
    packet_length = kind_length(packet_kind);
    offer();
    offering = 1;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < 50) begin
      @(posedge mac_clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready did not rise after the power-up resets");
    @(negedge mac_clk);
    taken = mac_sent;
    judging = 1;

    for (int i = 0; i < resets; i++) begin
      longint fall;
      reset_index = i;
      if (drops_mode)
        lead = 30 + DROPS_LEAD_STEP * (i % DROPS_STEPS);
      else
        lead = i < 2 ? 100 + 200 * i : 30 + 40 * ((i - 2) % READY_STEPS);
      repeat (8 + i % 13) @(posedge mac_clk);
      fall = next_mac_edge($time) - lead;
      if (fall <= $time)
        fall += MAC_PERIOD;
      fall_mac_offset = lead;
      ready_fell = 0;
      dsp_reset_alone(fall);
      if (ready_fell)
        fell++;
      else
        fail($sformatf("reset %0d: s_axis_tready did not fall while dsp_rst_n was low", i));
      waited = 0;
      while (s_axis_tready !== 1'b1 && waited < 20) begin
        @(posedge mac_clk);
        waited++;
      end
      if (s_axis_tready !== 1'b1)
        fail($sformatf("reset %0d: s_axis_tready still low 20 mac_clk edges after the release", i));
    end
    repeat (20) @(posedge mac_clk);
    @(negedge mac_clk);
    judging = 0;

    $display("%s: %0d resets, s_axis_tready fell in %0d: between edges %0d, at the first mac_clk edge after the fall %0d, the second %0d, the third %0d, later %0d",
             test_name, resets, fell, ready_falls[0], ready_falls[1], ready_falls[2], ready_falls[3],
             ready_falls[4]);
    $display("%s: the MAC counted %0d beats sent, the receiver took %0d, %0d of them while dsp_rst_n was low",
             test_name, mac_sent, taken, taken_in_reset);
    $display("%s: %0d descriptors written, %0d counted as dropped at the input",
             test_name, descriptors_written, dut.u_axis_rx.desc_dropped);
    if (taken != mac_sent)
      fail($sformatf("the MAC counted %0d beats sent, the receiver took %0d", mac_sent, taken));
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
      $fatal(1, "BENCH FAIL no +test=phantom, +test=ready or +test=drops given");
    if (test_name == "phantom")
      phantom_test();
    else if (test_name == "ready")
      ready_test();
    else if (test_name == "drops") begin
      drops_mode = 1;
      ready_test();
    end
    else
      $fatal(1, "BENCH FAIL unknown test %s", test_name);
    if (fails > 0)
      $fatal(1, "BENCH FAIL %s: %0d failures", test_name, fails);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "BENCH FAIL watchdog: the run did not end in 2 ms");
  end

endmodule

`timescale 1ns/1ps

module clamp_tb;

  localparam int DSP_LINES = 8192;
  localparam int SYM_LINES = 8192;
  localparam int AXIS_LINES = 1024;
  localparam int REP_LINES = 1024;
  localparam int SHIFT_LINES = 16;
  localparam int MAX_FAILS = 10;
  localparam int RESET_ACT_CYCLES = 16;
  localparam realtime FIRST_EDGE = 1.0;
  localparam realtime MAC_START = 1.3;
  localparam realtime MAC_HALF = 1.286;
  localparam realtime SCAN_HALF = 5.0;
  localparam realtime INPUT_DELAY = 0.05;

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

  // case files, one spare top bit each to find the end of the file
  logic [232:0] dsp_line [0:DSP_LINES-1];
  logic [104:0] axis_line [0:AXIS_LINES-1];
  logic [296:0] sym_line [0:SYM_LINES-1];
  logic [32:0] rep_line [0:REP_LINES-1];
  logic [64:0] meta_line [0:4];
  logic [64:0] shift_line [0:SHIFT_LINES-1];

  string cases = "tests/cases";
  string test_name;
  int cycles;
  int sym_count;
  int rep_count;
  int axis_count;
  int shift_count;
  realtime dsp_period = 0;
  int cycle = -1;
  int fails = 0;
  bit loaded = 0;

  task automatic fail(string message);
    fails++;
    if (fails <= MAX_FAILS)
      $display("BENCH FAIL %s", message);
    if (fails == MAX_FAILS)
      $fatal(1, "BENCH FAIL stopped after %0d mismatches", fails);
  endtask

  function automatic string case_file(string name);
    return {cases, "/", test_name, "/", name};
  endfunction

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(case_file(name), "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic void check_length(string name, int lines, int expected, int limit);
    if (expected > limit)
      $fatal(1, "BENCH FAIL %s needs %0d lines, the bench holds %0d", name, expected, limit);
    if (lines != expected)
      $fatal(1, "BENCH FAIL %s has %0d lines, meta.hex gives %0d", name, lines, expected);
  endfunction

  // case loading
  task automatic load_case();
    int lines;
    if (!$value$plusargs("test=%s", test_name))
      $fatal(1, "BENCH FAIL no +test=RUN given");
    void'($value$plusargs("cases=%s", cases));
    if (!file_exists("meta.hex"))
      $fatal(1, "BENCH FAIL %s not found", case_file("meta.hex"));

    foreach (meta_line[i])
      meta_line[i] = {1'b1, 64'd0};
    $readmemh(case_file("meta.hex"), meta_line);
    for (int i = 0; i < 4; i++)
      if (meta_line[i][64])
        $fatal(1, "BENCH FAIL meta.hex holds fewer than four lines");
    cycles = int'(meta_line[0][31:0]);
    sym_count = int'(meta_line[1][31:0]);
    rep_count = int'(meta_line[2][31:0]);

    foreach (dsp_line[i])
      dsp_line[i] = {1'b1, 232'd0};
    $readmemh(case_file("dsp.hex"), dsp_line);
    lines = 0;
    while (lines < DSP_LINES && !dsp_line[lines][232])
      lines++;
    check_length("dsp.hex", lines, cycles, DSP_LINES);

    foreach (sym_line[i])
      sym_line[i] = {1'b1, 296'd0};
    if (sym_count > 0)
      $readmemh(case_file("sym.hex"), sym_line);
    lines = 0;
    while (lines < SYM_LINES && !sym_line[lines][296])
      lines++;
    check_length("sym.hex", lines, sym_count, SYM_LINES);

    foreach (rep_line[i])
      rep_line[i] = {1'b1, 32'd0};
    if (rep_count > 0)
      $readmemh(case_file("rep.hex"), rep_line);
    lines = 0;
    while (lines < REP_LINES && !rep_line[lines][32])
      lines++;
    check_length("rep.hex", lines, rep_count, REP_LINES);

    foreach (axis_line[i])
      axis_line[i] = {1'b1, 104'd0};
    if (file_exists("axis.hex"))
      $readmemh(case_file("axis.hex"), axis_line);
    axis_count = 0;
    while (axis_count < AXIS_LINES && !axis_line[axis_count][104])
      axis_count++;
    if (axis_count == AXIS_LINES)
      $fatal(1, "BENCH FAIL axis.hex fills all %0d lines the bench holds", AXIS_LINES);

    foreach (shift_line[i])
      shift_line[i] = {1'b1, 64'd0};
    if (file_exists("shift.hex"))
      $readmemh(case_file("shift.hex"), shift_line);
    shift_count = 0;
    while (shift_count < SHIFT_LINES && !shift_line[shift_count][64])
      shift_count++;

    $display("case %s: %0d cycles, %0d symbol words, %0d report beats, %0d stream beats, %0d scan shifts",
             test_name, cycles, sym_count, rep_count, axis_count, shift_count);
  endtask

  // stimulus at time zero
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
    m_axis_tready = 0;
    s_axis_tdata = '0;
    s_axis_tkeep = '1;
    s_axis_tlast = 0;
    s_axis_tvalid = 0;
    load_case();
    loaded = 1;
    #(INPUT_DELAY);
    apply_line(0);
  end

  // clocks
  initial begin
    real period_ns;
    int period_ps;
    realtime high;
    realtime low;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high = (period_ps / 2) / 1000.0;
    low = (period_ps - period_ps / 2) / 1000.0;
    dsp_period = period_ps / 1000.0;
    dsp_clk = 0;
    #(FIRST_EDGE);
    forever begin
      cycle = cycle + 1;
      dsp_clk = 1;
      #(high);
      dsp_clk = 0;
      #(low);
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

  initial begin
    wait (loaded && dsp_period > 0);
    #(FIRST_EDGE + (cycles + 1000) * dsp_period);
    $fatal(1, "BENCH FAIL watchdog: the run did not end after %0d cycles", cycles);
  end

  // dsp_clk stimulus
  task automatic apply_line(int line);
    logic [232:0] value;
    value = dsp_line[line];
    smp_data = value[223:0];
    smp_valid = value[224];
    smp_burst_start = value[225];
    smp_burst_end = value[226];
    dsp_rst_n = value[227];
    mac_rst_n = value[228];
    m_axis_tready = value[229];
  endtask

  always @(posedge dsp_clk) begin
    #(INPUT_DELAY);
    if (cycle < cycles)
      apply_line(cycle);
  end

  // Scan shift: both roots take scan_clk, and every gate opens. The mode moves
  // while dsp_clk and scan_clk are both low, so that neither root sees an
  // extra edge.
  bit shifting = 0;
  bit scan_running = 0;
  int scan_edges = 0;

  always @(negedge dsp_clk) begin
    bit in_window;
    in_window = 0;
    for (int i = 0; i < shift_count; i++)
      if (cycle >= int'(shift_line[i][31:0]) && cycle < int'(shift_line[i][31:0]) + int'(shift_line[i][63:32]))
        in_window = 1;
    #(INPUT_DELAY);
    if (in_window && !scan_mode) begin
      scan_mode = 1;
      scan_en = 1;
      shifting = 1;
    end else if (!in_window && shifting) begin
      shifting = 0;
    end else if (!in_window && scan_mode && !scan_running) begin
      scan_mode = 0;
      scan_en = 0;
    end
  end

  initial begin
    forever begin
      wait (shifting);
      scan_running = 1;
      while (shifting) begin
        #(SCAN_HALF);
        scan_in = {$urandom, $urandom, $urandom};
        scan_clk = 1;
        scan_edges++;
        #(SCAN_HALF);
        scan_clk = 0;
      end
      scan_running = 0;
    end
  end

  // symbol port, judged once the first dsp_clk reset has acted
  int sym_index = 0;
  int dsp_low_cycles = 0;
  bit dsp_checking = 0;

  // In a netlist the chains drive both ports during a shift, so each port
  // goes unjudged from the start of a shift to the end of its domain's reset
  // after it.
  bit dsp_masked = 0;
  bit dsp_reset_seen = 0;

  task automatic check_symbols(int at_cycle);
    logic [296:0] expected;
    bit listed;
    if (sym_index < sym_count && int'(sym_line[sym_index][295:264]) < at_cycle) begin
      fail($sformatf("cycle %0d: symbol word %0d listed for cycle %0d never came",
                     at_cycle, sym_index, sym_line[sym_index][295:264]));
      while (sym_index < sym_count && int'(sym_line[sym_index][295:264]) < at_cycle)
        sym_index++;
    end
    listed = sym_index < sym_count && int'(sym_line[sym_index][295:264]) == at_cycle;
    if (!listed) begin
      if (sym_valid !== 1'b0)
        fail($sformatf("cycle %0d: expected no symbol word, got sym_valid %b", at_cycle, sym_valid));
      return;
    end
    expected = sym_line[sym_index];
    sym_index++;
    if (sym_valid !== 1'b1 || sym_burst_start !== expected[256] || sym_burst_end !== expected[257])
      fail($sformatf("cycle %0d: expected valid 1 start %b end %b, got valid %b start %b end %b",
                     at_cycle, expected[256], expected[257], sym_valid, sym_burst_start, sym_burst_end));
    else if (sym_data !== expected[255:0])
      fail($sformatf("cycle %0d: expected sym_data %h, got %h", at_cycle, expected[255:0], sym_data));
  endtask

  always @(posedge dsp_clk) begin
    int ended;
    ended = cycle - 1;
    if (ended >= 0 && ended < cycles) begin
      if (!dsp_line[ended][227]) begin
        dsp_low_cycles++;
        if (dsp_low_cycles >= RESET_ACT_CYCLES)
          dsp_checking = 1;
      end else begin
        if (dsp_low_cycles > 0)
          dsp_checking = 1;
        dsp_low_cycles = 0;
      end
      if (scan_mode)
        dsp_masked = 1;
      if (dsp_masked && !dsp_line[ended][227])
        dsp_reset_seen = 1;
      if (dsp_reset_seen && dsp_line[ended][227]) begin
        dsp_masked = 0;
        dsp_reset_seen = 0;
      end
      if (dsp_checking && !dsp_masked)
        check_symbols(ended);
    end
    if (ended == cycles - 1)
      finish_run();
  end

  // stream ports
  int axis_index = 0;
  int rep_index = 0;
  bit mac_low_seen = 0;
  bit mac_masked = 0;
  bit mac_reset_seen = 0;

  task automatic check_reports();
    logic [31:0] expected;
    if (!mac_rst_n && m_axis_tvalid !== 1'b0)
      fail($sformatf("cycle %0d: m_axis_tvalid is %b while mac_rst_n is low", cycle, m_axis_tvalid));
    if (m_axis_tvalid !== 1'b1 || !m_axis_tready)
      return;
    if (rep_index >= rep_count) begin
      fail($sformatf("cycle %0d: report beat %h after the %0d listed", cycle, m_axis_tdata, rep_count));
      return;
    end
    expected = rep_line[rep_index][31:0];
    if (rep_index % 4 == 0 && m_axis_tdata[11] !== expected[11])
      fail($sformatf("cycle %0d: report %0d clamped bit expected %b, got %b (beat 0 %h, got %h)",
                     cycle, rep_index / 4, expected[11], m_axis_tdata[11], expected, m_axis_tdata));
    else if (m_axis_tdata !== expected || m_axis_tlast !== (rep_index % 4 == 3))
      fail($sformatf("cycle %0d: report beat %0d expected %h last %b, got %h last %b",
                     cycle, rep_index, expected, rep_index % 4 == 3, m_axis_tdata, m_axis_tlast));
    rep_index++;
  endtask

  always @(posedge mac_clk) begin
    if (loaded) begin
      if (!mac_rst_n)
        mac_low_seen = 1;
      if (scan_mode)
        mac_masked = 1;
      if (mac_masked && !mac_rst_n)
        mac_reset_seen = 1;
      if (mac_reset_seen && mac_rst_n) begin
        mac_masked = 0;
        mac_reset_seen = 0;
      end
      if (mac_low_seen && !mac_masked)
        check_reports();
      if (s_axis_tvalid && s_axis_tready === 1'b1)
        axis_index++;

      #(INPUT_DELAY);
      if (mac_rst_n && axis_index < axis_count && int'(axis_line[axis_index][103:72]) <= cycle) begin
        s_axis_tdata = axis_line[axis_index][63:0];
        s_axis_tlast = axis_line[axis_index][64];
        s_axis_tvalid = 1;
      end else begin
        s_axis_tvalid = 0;
      end
    end
  end

  task automatic finish_run();
    if (sym_index != sym_count)
      fail($sformatf("end: %0d of %0d symbol words came", sym_index, sym_count));
    if (rep_index != rep_count)
      fail($sformatf("end: %0d of %0d report beats came", rep_index, rep_count));
    if (axis_index != axis_count)
      fail($sformatf("end: %0d of %0d stream beats were taken", axis_index, axis_count));
    if (shift_count > 0 && scan_edges == 0)
      fail("end: scan shift listed, but scan_clk never rose");
    if (shift_count > 0)
      $display("scan shift: %0d scan_clk edges", scan_edges);
    if (fails > 0)
      $fatal(1, "BENCH FAIL %0d mismatches", fails);
    $display("BENCH PASS");
    $finish;
  endtask

endmodule

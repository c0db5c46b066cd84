`timescale 1ns/1ps

module tarn_eq_leaf_gates_tb;

  localparam int LANES = 8;
  localparam int SRAMS = 11;
  localparam int COUNT_SRAM = 7;
  localparam int COUNT_BIT = 112;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int LINES = 65536;
  // inside the high phase, before the inputs move 50 ps after the edge
  localparam realtime GCLK_SAMPLE = 0.025;
  localparam realtime FORCE_DELAY = 0.01;

  tarn_eq_tb bench ();

  wire dsp_root = bench.dut.dsp_root;

  // self-test only: close or open one leaf gate from a given cycle on
  initial begin
    string request;
    int from_cycle;
    if ($value$plusargs("leaf_selftest=%s", request)) begin
      from_cycle = 0;
      void'($value$plusargs("leaf_selftest_from=%d", from_cycle));
      wait (bench.cycle >= from_cycle);
      // The gate latch is shut in the high phase, so a force there first
      // acts on the edge that ends this cycle, whatever the order of events.
      #(FORCE_DELAY);
      $display("leaf self-test: %s from cycle %0d", request, bench.cycle);
      case (request)
        "window_closed": force bench.dut.window_enable = 1'b0;
        "store_closed": force bench.dut.store_enable = 1'b0;
        "report_closed": force bench.dut.report_enable = 1'b0;
        "window_open": force bench.dut.window_enable = 1'b1;
        "store_open": force bench.dut.store_enable = 1'b1;
        "report_open": force bench.dut.report_enable = 1'b1;
        default: $fatal(1, "BENCH FAIL unknown leaf self-test %s", request);
      endcase
    end
  end

  // The top's registers hold their reset values from cycle a + 3 after
  // dsp_rst_n falls in cycle a, and every enable flop is known from a + 4.
  int check_from = NEVER;

  initial begin
    wait (bench.loaded);
    for (int j = 0; j < bench.cycles && check_from == NEVER; j++)
      if (!bench.dsp_line[j][227])
        check_from = j + 4;
    if (check_from == NEVER)
      $fatal(1, "BENCH FAIL leaf gate check: the case never asserts dsp_rst_n");
  end

  function automatic bit checked(int at_cycle);
    return at_cycle >= check_from && at_cycle < bench.cycles;
  endfunction

  // window shadow, loaded at every edge as without the window gate
  logic [223:0]    shadow_port;
  logic [55:0]     shadow_previous;
  logic [8*84-1:0] shadow_window;

  function automatic logic [8*84-1:0] windows(logic [279:0] samples);
    logic [8*84-1:0] result;
    for (int i = 0; i < LANES; i++) begin
      result[84 * i +: 28] = samples[28 * (i + 2) +: 28];
      result[84 * i + 28 +: 28] = samples[28 * (i + 1) +: 28];
      result[84 * i + 56 +: 28] = samples[28 * i +: 28];
    end
    return result;
  endfunction

  // write registers at the srams, bits 1023:1008 (the store count) left out
  wire [1407:0] store_q = {
    bench.dut.u_context.g_sram[10].g_engine.engine_fall, bench.dut.u_context.g_sram[9].g_engine.engine_fall,
    bench.dut.u_context.g_sram[8].g_engine.engine_fall, 16'd0,
    bench.dut.u_context.g_sram[7].g_count.engine_fall, bench.dut.u_context.g_sram[6].g_engine.engine_fall,
    bench.dut.u_context.g_sram[5].g_engine.engine_fall, bench.dut.u_context.g_sram[4].g_engine.engine_fall,
    bench.dut.u_context.g_sram[3].g_engine.engine_fall, bench.dut.u_context.g_sram[2].g_engine.engine_fall,
    bench.dut.u_context.g_sram[1].g_engine.engine_fall, bench.dut.u_context.g_sram[0].g_engine.engine_fall};
  wire [1407:0] store_d = bench.dut.u_context.write_word;

  function automatic logic [127:0] store_mask(int sram);
    return (sram == COUNT_SRAM) ? {{128-COUNT_BIT{1'b0}}, {COUNT_BIT{1'b1}}} : '1;
  endfunction

  // report fifo write
  logic report_take;
  logic [1:0] report_slot;

  // rule inputs, one entry a cycle
  logic start_word [0:LINES-1];
  logic in_burst [0:LINES-1];
  logic reset_hold [0:LINES-1];
  logic last_word [0:LINES-1];

  task automatic check_rule(int at_cycle, string gate, string edge_name, logic passed, logic opens, string cause);
    if (passed === 1'b1 && opens !== 1'b1)
      bench.fail($sformatf("cycle %0d: %s passed %s, which its rule closes (%s)", at_cycle, gate, edge_name, cause));
    else if (passed === 1'b0 && opens !== 1'b0)
      bench.fail($sformatf("cycle %0d: %s held %s, which its rule opens (%s)", at_cycle, gate, edge_name, cause));
  endtask

  // low phase of cycle k: the values that the edge ending k meets
  int closed_window = 0;
  int closed_store = 0;
  int closed_report = 0;
  int windows_compared = 0;
  int cycles_checked = 0;

  always @(negedge dsp_root) begin
    int k;
    k = bench.cycle;
    if (checked(k)) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (bench.dut.win_valid[lane] === 1'b1) begin
          windows_compared++;
          if (bench.dut.win_data[84 * lane +: 84] !== shadow_window[84 * lane +: 84])
            bench.fail($sformatf("cycle %0d: u_window_gate lane %0d window is %h, ungated it would be %h",
                                 k, lane, bench.dut.win_data[84 * lane +: 84], shadow_window[84 * lane +: 84]));
        end
      end
      cycles_checked++;

      start_word[k] = bench.smp_valid & bench.smp_burst_start;
      in_burst[k] = bench.dut.u_ctrl.word_in_burst;
      reset_hold[k] = bench.dut.hold_open;
      last_word[k] = bench.dut.word_last;
    end
    report_take = bench.dut.u_report_fifo.wr_take;
    report_slot = bench.dut.u_report_fifo.wr_bin[1:0];

    shadow_window = windows({shadow_port, shadow_previous});
    shadow_previous = shadow_port[223:168];
    shadow_port = bench.smp_data;

    if (k == bench.cycles - 1)
      leaf_summary();
  end

  // high phase of cycle k + 1: what each gate passed
  always @(posedge dsp_root) begin
    int k;
    #(GCLK_SAMPLE);
    k = bench.cycle - 1;
    if (checked(k)) begin
      if (bench.dut.window_clk === 1'b0) begin
        closed_window++;
        if (in_burst[k] !== 1'b0)
          bench.fail($sformatf("cycle %0d: u_window_gate held the edge that ends the cycle, but word_in_burst is %b",
                               k, in_burst[k]));
      end else if (bench.dut.window_clk !== 1'b1) begin
        bench.fail($sformatf("cycle %0d: u_window_gate gclk is %b at the edge", k, bench.dut.window_clk));
      end
      if (checked(k - 1))
        check_rule(k, "u_window_gate", "the edge that ends the cycle", bench.dut.window_clk,
                   start_word[k - 1] | in_burst[k - 1] | reset_hold[k - 1],
                   $sformatf("start word %b, word_in_burst %b, hold_open %b in cycle %0d",
                             start_word[k - 1], in_burst[k - 1], reset_hold[k - 1], k - 1));

      if (bench.dut.report_clk === 1'b0) begin
        closed_report++;
        if (report_take !== 1'b0)
          bench.fail($sformatf("cycle %0d: u_report_gate held the edge that ends the cycle, but u_report_fifo writes mem[%0d] with wr_take %b",
                               k, report_slot, report_take));
      end else if (bench.dut.report_clk !== 1'b1) begin
        bench.fail($sformatf("cycle %0d: u_report_gate gclk is %b at the edge", k, bench.dut.report_clk));
      end
      if (checked(k - 1))
        check_rule(k, "u_report_gate", "the edge that ends the cycle", bench.dut.report_clk, last_word[k - 1],
                   $sformatf("word_last %b in cycle %0d", last_word[k - 1], k - 1));
    end

    // the falling edge in cycle k + 1
    if (checked(k + 1)) begin
      if (bench.dut.store_clk === 1'b0) begin
        closed_store++;
        for (int sram = 0; sram < SRAMS; sram++) begin
          logic [127:0] mask;
          mask = store_mask(sram);
          if ((store_q[128 * sram +: 128] & mask) !== (store_d[128 * sram +: 128] & mask)) begin
            bench.fail($sformatf("cycle %0d: u_store_gate held the falling edge, but sram %0d's engine_fall holds %h and would take %h",
                                 k + 1, sram, store_q[128 * sram +: 128] & mask, store_d[128 * sram +: 128] & mask));
            break;
          end
        end
      end else if (bench.dut.store_clk !== 1'b1) begin
        bench.fail($sformatf("cycle %0d: u_store_gate gclk is %b before the falling edge", k + 1, bench.dut.store_clk));
      end
      check_rule(k + 1, "u_store_gate", "the falling edge", bench.dut.store_clk, bench.dut.engine_clk,
                 $sformatf("u_engine_gate gclk %b at the edge that ends cycle %0d", bench.dut.engine_clk, k));
    end
  end

  task automatic leaf_summary();
    if (cycles_checked == 0)
      bench.fail("leaf gate check: no cycle was checked");
    $display("leaf gates: %0d cycles checked from cycle %0d; closed edges u_window_gate %0d, u_store_gate %0d, u_report_gate %0d; %0d lane windows compared",
             cycles_checked, check_from, closed_window, closed_store, closed_report, windows_compared);
  endtask

endmodule

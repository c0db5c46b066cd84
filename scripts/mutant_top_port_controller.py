import sys


def once(text, part, where, count=1):
    if text.count(part) != count:
        sys.exit(f"mutant_top_port_controller: {part.strip().splitlines()[0]!r} is not in {where} {count} times")
    return part


# the top's reset pipeline, hold counter and enable flops, as written
def top_logic(project):
    top = open(f"{project}/rtl/tarn_eq.sv").read()
    blocks = []
    for first, last in (("  always_ff @(posedge dsp_root) begin\n    dsp_rst_stage", "  end\n"),
                        ("  logic [3:0] hold_count;", "wire hold_open = ~dsp_sync_n | (hold_count != 4'd8);\n"),
                        ("  always_ff @(posedge dsp_root) begin\n    lane_enable", "  end\n")):
        start = top.index(once(top, first, "tarn_eq.sv"))
        blocks.append(top[start:top.index(last, start) + len(last)].replace("dsp_root", "clk"))
    logic = "\n".join(blocks)

    # the engine's clock reaches only the engine and the broadcast's tap
    # words, and its enable only the gate
    for line in ("engine_rst_n <= dsp_rst_stage;", "engine_enable <= engine_gate_next | hold_open;"):
        once(logic, line, "the top's enable logic")
    for line in (".enable      (engine_enable),\n    .test_enable (scan_en),\n    .gclk        (engine_clk)",
                 "tarn_rls #(.TAPS(3)) u_rls (\n    .clk         (engine_clk),", ".taps_clk     (engine_clk),",
                 ".rst_n       (engine_rst_n),", ".load_update  (engine_commit),"):
        once(top, line, "tarn_eq.sv")
    once(top, "engine_clk", "tarn_eq.sv", 4)
    once(top, "engine_enable", "tarn_eq.sv", 3)

    # the engine's clamp flag goes to the controller alone
    for line in (".engine_clamped     (engine_clamped),", ".clamped     (engine_clamped)\n  );"):
        once(top, line, "tarn_eq.sv")
    once(top, "engine_clamped", "tarn_eq.sv", 4)
    return logic


# The store gate clocks the SRAMs' write-data registers of the engine's words
# on its falling edges, and its enable flop takes the engine gate's input.
def store_logic(project):
    top = open(f"{project}/rtl/tarn_eq.sv").read()
    line = "    store_enable <= engine_gate_next | hold_open;\n"
    at = top.index(once(top, line, "tarn_eq.sv"))
    opening = top.rindex("  always_ff", 0, at)
    if not top.startswith("  always_ff @(posedge dsp_root) begin\n", opening) or "\n  end\n" in top[opening:at]:
        sys.exit("mutant_top_port_controller: store_enable is no longer a dsp_root flop")
    for part in (".enable      (store_enable),\n    .test_enable (scan_en),\n    .gclk        (store_clk)",
                 "tarn_context u_context (\n    .clk        (dsp_root),\n    .store_clk  (store_clk),"):
        once(top, part, "tarn_eq.sv")
    once(top, "store_enable", "tarn_eq.sv", 3)
    once(top, "store_clk", "tarn_eq.sv", 4)
    return "  logic store_enable;\n\n  always_ff @(posedge clk) begin\n" + line + "  end\n"


# tarn_ctrl with the top's logic around it, every other input free, as the
# head of a module NAME, whose engine copy must drive engine_clamped
def controller(project, name):
    return HEAD.replace("NAME", name).replace("TOP_LOGIC\n", top_logic(project))


HEAD = """module NAME (
  input wire              clk,
  input wire              dsp_sync_n,
  input wire              dsp_queue_sync_n,
  input wire              scan_en,
  input wire              smp_valid,
  input wire              smp_burst_start,
  input wire              smp_burst_end,
  input wire              port_end,
  input wire              desc_empty,
  input wire  [55:0]      desc_data,
  input wire              config_empty,
  input wire  [25:0]      config_data,
  input wire              align_empty,
  input wire  [31:0]      align_data,
  input wire              report_ready,
  input wire              report_full,
  input wire  [15:0]      read_count,
  input wire  [8*84-1:0]  win_data,
  input wire  [8*48-1:0]  lane_error,
  input wire  [1007:0]    context_p,
  input wire  [383:0]     context_taps
);

  // dsp_sync_n and the controller's inputs are free, which covers every value
  // that the synchronizer and the rest of tarn_eq can drive
  logic       dsp_rst_stage;
  logic       core_rst_n;
  logic       engine_rst_n;
  logic [7:0] lane_rst_n;
  logic       dsp_queue_rst_stage;
  logic       dsp_queue_rst_n;
  wire        lane_gate_next;
  wire        engine_gate_next;
  wire        sram_gate_next;
  logic [7:0] lane_enable;
  logic       engine_enable;
  logic       sram_enable;

TOP_LOGIC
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
    .clk                (clk),
    .rst_n              (core_rst_n),
    .smp_valid          (smp_valid),
    .smp_burst_start    (smp_burst_start),
    .smp_burst_end      (smp_burst_end),
    .port_end           (port_end),
    .word_in_burst      (),
    .word_first         (),
    .word_last          (),
    .word_preamble      (),
    .lane_gate_next     (lane_gate_next),
    .engine_gate_next   (engine_gate_next),
    .sram_gate_next     (sram_gate_next),
    .desc_empty         (desc_empty),
    .desc_data          (desc_data),
    .desc_read          (),
    .config_empty       (config_empty),
    .config_data        (config_data),
    .config_read        (),
    .align_empty        (align_empty),
    .align_data         (align_data),
    .align_read         (),
    .report_ready       (report_ready),
    .report_full        (report_full),
    .report_write       (),
    .report_data        (),
    .sram_access        (),
    .sram_write         (),
    .sram_address       (),
    .store_count        (),
    .context_capture    (),
    .context_use_stored (),
    .read_count         (read_count),
    .delta              (),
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
"""

#!/bin/bash
# usage: mutant_top_engine_gate.sh BUILD_DIR [closed|open|early]
# Runs the engine region on every edge, as with engine_enable held at 1, and
# proves that an edge the RTL's gate stops holds the sequencer, the clamp
# flag, the committed context and the broadcast's tap words, that it feeds the
# MACs and the reciprocal no operand, and that the RTL's gate passes enough
# idle edges before a capture or a reciprocal start for both to drain. "open"
# asks the hold at open edges and "early" asks the MACs to drain one edge
# sooner. Both must fail.
set -euo pipefail

build=$1
when=${2:-closed}
project=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$build"
mkdir -p "$build/src"

mac_drain=4
recip_drain=31
gate_mode=prove
gate_depth=4
gate_engine="smtbmc z3"
case $when in
  closed) hold="closed_before" ;;
  open) hold="open_before" ; gate_mode=bmc ; gate_depth=80 ; gate_engine="abc bmc3" ;;
  early) hold="closed_before" ; mac_drain=3 ;;
  *) echo "mutant_top_engine_gate: closed, open or early" >&2; exit 1 ;;
esac

cp "$project"/rtl/tarn_ctrl.sv "$project"/rtl/tarn_ctrl_desc.sv "$project"/rtl/tarn_broadcast.sv \
  "$project"/rtl/tarn_rls_mac.sv "$project"/rtl/tarn_rls_mult.sv "$project"/rtl/tarn_rls_recip.sv "$build/src/"

python3 - "$project" "$build/src" "$hold" "$mac_drain" "$recip_drain" <<'PY'
import re
import sys

project, target, hold, mac_drain, recip_drain = sys.argv[1:]
mac_drain = int(mac_drain)
recip_drain = int(recip_drain)


def once(text, part, where):
    if text.count(part) != 1:
        sys.exit(f"mutant_top_engine_gate: {part.strip().splitlines()[0]!r} is not in {where} exactly once")
    return part


# the RTL's assertion on ready is about the controller, as in the mutation draw
rls = open(f"{project}/rtl/tarn_rls.sv").read()
rls = rls.replace(once(rls, "      assert (ready);\n", "tarn_rls.sv"), "")
open(f"{target}/tarn_rls.sv", "w").write(rls)

# the top's reset pipeline, hold and gate enable flops, as written
top = open(f"{project}/rtl/tarn_eq.sv").read()
blocks = []
for first, last in (("  always_ff @(posedge dsp_root) begin\n    dsp_rst_stage", "  end\n"),
                    ("  logic [3:0] hold_count;", "wire hold_open = ~dsp_sync_n | (hold_count != 4'd8);\n"),
                    ("  always_ff @(posedge dsp_root) begin\n    lane_enable", "  end\n")):
    start = top.index(once(top, first, "tarn_eq.sv"))
    blocks.append(top[start:top.index(last, start) + len(last)].replace("dsp_root", "clk"))
top_logic = "\n".join(blocks)
if "engine_enable <= engine_gate_next | hold_open;" not in top_logic:
    sys.exit("mutant_top_engine_gate: the engine's enable flop has changed")

# registers the gate must hold, and registers that drain
held = [("1", "u_rls.busy"), ("7", "u_rls.step"), ("1", "u_rls.ready"),
        ("21", "u_rls.issue_q[0]"), ("21", "u_rls.issue_q[1]"),
        ("1", "u_rls.divide_q"), ("1", "engine_clamped"),
        ("84", "u_rls.window_q"), ("48", "u_rls.error_q"),
        ("1008", "engine_p"), ("384", "engine_taps"),
        ("384", "u_broadcast.stage1_taps"), ("3072", "tap_data")]

mac = []
for h in range(2):
    unit = f"u_rls.g_mac[{h}].u_mac"
    for s in range(3):
        mac += [("50", f"{unit}.init_re_q[{s}]"), ("50", f"{unit}.init_im_q[{s}]"),
                ("12", f"{unit}.tag_q[{s}]"), ("1", f"{unit}.first_q[{s}]"), ("1", f"{unit}.valid_q[{s}]")]
    mac += [("29", f"{unit}.x[{i}]") for i in range(4)]
    mac += [("25", f"{unit}.y[{i}]") for i in range(4)]
    for m in range(4):
        width = 34 if m in (0, 3) else 29
        mac += [(str(width), f"{unit}.u_mult_{m}.part[{i}]") for i in range(5)]
        mac += [("50", f"{unit}.u_mult_{m}.product")]
    mac += [("50", f"{unit}.acc_re"), ("50", f"{unit}.acc_im"),
            ("12", f"{unit}.result_tag"), ("1", f"{unit}.result_valid")]
mac += [("1", "u_rls.inside_q")]
mac += [("48", f"u_rls.pu[{i}]") for i in range(6)]
mac += [("48", f"u_rls.gain[{i}]") for i in range(6)]
mac += [("32", f"u_rls.tap_new[{t}]") for t in range(12)]
mac += [("24", f"u_rls.p_new_re[{e}]") for e in range(21)]
mac += [("24", f"u_rls.p_new_im[{e}]") for e in range(21)]

operands = []
for h in range(2):
    block = f"u_rls.g_mac[{h}]"
    operands += [f"{block}.{name}" for name in ("word", "a_re", "a_im", "b_re", "b_im", "init_re", "init_im")]


def snapshots(items, prefix):
    lines = []
    for index, (width, name) in enumerate(items):
        lines.append(f"  logic [{width}-1:0] {prefix}_{index};")
    lines.append("")
    lines.append("  always_ff @(posedge clk) begin")
    for index, (width, name) in enumerate(items):
        lines.append(f"    {prefix}_{index} <= {name};")
    lines.append("  end")
    return lines


def checks(items, prefix, condition):
    lines = ["  always_comb begin", f"    if ({condition}) begin"]
    for index, (width, name) in enumerate(items):
        lines.append(f"      assert ({name} == {prefix}_{index});")
    lines += ["    end", "  end"]
    return lines



gate = f"""module mutant_top_engine_gate_formal (
  input wire              clk,
  input wire              dsp_sync_n,
  input wire              dsp_queue_sync_n,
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

{top_logic}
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

  // the engine region on the root clock, as the mutant clocks it
  wire [1007:0]    engine_p;
  wire [383:0]     engine_taps;
  wire [383:0]     engine_taps_next;
  wire             engine_ready;
  wire [8*384-1:0] tap_data;
  wire [7:0]       tap_load;

  tarn_rls #(.TAPS(3)) u_rls (
    .clk         (clk),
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
    .clk          (clk),
    .taps_clk     (clk),
    .rst_n        (core_rst_n),
    .load_context (engine_load),
    .context_taps (context_taps),
    .load_update  (engine_commit),
    .update_taps  (engine_taps_next),
    .tap_data     (tap_data),
    .tap_load     (tap_load)
  );

  // The start from zeros has engine_enable low in its first cycle only, with
  // the engine's reset low. That edge is left out here.
  logic       started = 1'b0;
  logic       second = 1'b0;
  logic       closed_before = 1'b0;
  logic       open_before = 1'b0;
  logic [5:0] open_run = '0;

  wire closed = started & ~engine_enable;
  wire recip_start = u_rls.busy && u_rls.step == 7'd27;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    second <= started;
    closed_before <= closed;
    open_before <= started & engine_enable;
    open_run <= !engine_enable ? 6'd0 : (open_run == 6'd63) ? open_run : open_run + 6'd1;
  end

  CHECKS
endmodule
"""

hold_checks = f"""  // helpers for the induction
  always_comb begin
    assert (core_rst_n == engine_rst_n);
    if (core_rst_n) begin
      assert (u_ctrl.busy == u_rls.busy);
      assert (!u_ctrl.busy || u_ctrl.open);
      assert (u_rls.busy || u_rls.step == 7'd0);
    end
  end

  always_comb begin
    if (started && !second) begin
      assert (engine_enable && !engine_rst_n);
    end
    if (closed) begin
      assert (engine_rst_n);
      assert (!engine_load && !engine_capture && !engine_error_valid && !engine_commit);
      assert (!u_rls.busy && u_rls.step == 7'd0 && !u_rls.divide_q);
      assert (u_rls.issue_q[0] == '0 && u_rls.issue_q[1] == '0);
    end
  end

""" + "\n".join(snapshots(held, "held") + [""] + checks(held, "held", hold)) + "\n"

count_checks = f"""  always_comb begin
    if (started && engine_capture) begin
      assert (open_run >= 6'd{mac_drain});
    end
    if (started && recip_start) begin
      assert (open_run >= 6'd{recip_drain});
    end
  end

"""

open(f"{target}/mutant_top_engine_gate_formal.sv", "w").write(gate.replace("  CHECKS\n", hold_checks))
open(f"{target}/mutant_top_engine_count_formal.sv", "w").write(
    gate.replace("  CHECKS\n", count_checks).replace("module mutant_top_engine_gate_formal", "module mutant_top_engine_count_formal"))

# the MACs from any idle state, with the engine's inputs free
drain = f"""module mutant_top_engine_drain_formal (
  input wire           clk,
  input wire           load,
  input wire [1007:0]  p_in,
  input wire [383:0]   taps_in,
  input wire [15:0]    lambda,
  input wire [17:0]    lambda_inv,
  input wire [83:0]    window,
  input wire           error_valid,
  input wire [47:0]    error,
  input wire           commit,
  input wire           abort
);

  tarn_rls #(.TAPS(3)) u_rls (
    .clk         (clk),
    .rst_n       (1'b1),
    .load        (load),
    .p_in        (p_in),
    .taps_in     (taps_in),
    .lambda      (lambda),
    .lambda_inv  (lambda_inv),
    .capture     (1'b0),
    .window      (window),
    .error_valid (error_valid),
    .error       (error),
    .commit      (commit),
    .abort       (abort),
    .p_out       (),
    .taps_out    (),
    .taps_next   (),
    .ready       (),
    .clamped     ()
  );

  logic [5:0] edges = '0;

  always_ff @(posedge clk) begin
    edges <= (edges == 6'd63) ? edges : edges + 6'd1;
  end

  always_comb begin
    assume (!u_rls.busy && u_rls.step == 7'd0);
    assume (u_rls.issue_q[0] == '0 && u_rls.issue_q[1] == '0);
""" + "".join(f"    assert ({name} == '0);\n" for name in operands) + """    assert (!(u_rls.busy && u_rls.step == 7'd27));
  end

""" + "\n".join(snapshots(mac, "moved") + [""] + checks(mac, "moved", f"edges == 6'd{mac_drain + 1}")) + """

endmodule
"""
open(f"{target}/mutant_top_engine_drain_formal.sv", "w").write(drain)

# the reciprocal from any state without a start, where a zero count stops
# every register of it
recip_check = f"""module mutant_top_recip_drain_formal (
  input wire        clk,
  input wire [23:0] divisor
);

  tarn_rls_recip u_recip (
    .clk      (clk),
    .rst_n    (1'b1),
    .start    (1'b0),
    .divisor  (divisor),
    .quotient ()
  );

  logic [5:0] edges = '0;

  always_ff @(posedge clk) begin
    edges <= (edges == 6'd63) ? edges : edges + 6'd1;
  end

  always_comb begin
    if (edges == 6'd{recip_drain}) begin
      assert (u_recip.count == 5'd0);
    end
  end

endmodule
"""
open(f"{target}/mutant_top_recip_drain_formal.sv", "w").write(recip_check)
PY

# Cut and lowered models have their x constants made free, since abc takes no
# x and a free value only widens the proof.
sby_file() {
  local name=$1 mode=$2 depth=$3 engine=$4 top=$5 init=$6 cut=$7
  shift 7
  {
    printf '[options]\nmode %s\ndepth %s\n\n[engines]\n%s\n\n[script]\n' "$mode" "$depth" "$engine"
    printf 'read_slang --top %s %s\n' "$top" "$*"
    printf 'hierarchy -top %s\n' "$top"
    [ -n "$cut" ] && [ "$cut" != lower ] && printf '%s\n' "$cut"
    printf 'prep -top %s\nflatten\n' "$top"
    [ -n "$cut" ] && printf 'memory_map\nopt -full\ntechmap\nopt -fast\n'
    [ "$init" = zero ] && printf 'setundef -zero -init\n'
    [ -n "$cut" ] && printf 'setundef -anyseq\n'
    printf 'opt -full\n\n[files]\n'
    for file in "$@"; do printf 'src/%s\n' "$file"; done
  } > "$build/$name.sby"
}

rls_files="tarn_rls_mult.sv tarn_rls_mac.sv tarn_rls_recip.sv tarn_rls.sv"
# The gate proofs cut the MACs and the reciprocal to free outputs, so the
# working registers and the context take any value.
for module in tarn_rls_mac tarn_rls_recip; do
  { echo "(* blackbox *)"; sed -n '/^module /,/^);/p' "$project/rtl/$module.sv"; echo "endmodule"; } \
    > "$build/src/${module}_cut.sv"
done
cut_files="tarn_ctrl_desc.sv tarn_ctrl.sv tarn_broadcast.sv tarn_rls_mac_cut.sv tarn_rls_recip_cut.sv tarn_rls.sv"
# The gate first opens some 50 cycles after reset, so the moving registers at
# open edges take a deeper check than the proof's induction.
sby_file gate $gate_mode $gate_depth "$gate_engine" mutant_top_engine_gate_formal zero "cutpoint -blackbox" \
  $cut_files mutant_top_engine_gate_formal.sv
sby_file count prove 4 "abc pdr" mutant_top_engine_count_formal zero "cutpoint -blackbox" \
  $cut_files mutant_top_engine_count_formal.sv

# The drain proofs assert only after the given edges from a free state, so a
# check to that depth decides them for every state.
sby_file drain bmc $((mac_drain + 2)) "abc bmc3" mutant_top_engine_drain_formal free lower \
  $rls_files mutant_top_engine_drain_formal.sv
sby_file recip bmc $((recip_drain + 1)) "smtbmc z3" mutant_top_recip_drain_formal free "" \
  tarn_rls_recip.sv mutant_top_recip_drain_formal.sv

# each proof is its own step, and the first that fails ends the run
cd "$build"
for proof in gate count drain recip; do
  TMPDIR=/tmp timeout 300 sby -f $proof.sby > $proof.out 2>&1 || true
  tail -n 2 $proof.out
  grep -q "DONE (PASS" $proof.out || { echo "mutant_top_engine_gate: no proof of $proof ($when)"; exit 1; }
done
echo "mutant_top_engine_gate: every edge the engine's gate stops holds the sequencer, the clamp flag, the context and the tap words, feeds the MACs no operand, and comes at least $mac_drain open edges before a capture and $recip_drain before a reciprocal start, which drain the MACs and the reciprocal"

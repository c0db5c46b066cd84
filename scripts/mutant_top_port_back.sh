#!/bin/bash
# usage: mutant_top_port_back.sh BUILD_DIR [spec|output]
# Runs the whole of tarn_eq with a second tarn_back beside u_back, in which
# symbol_valid has lost its reset, and proves that its four outputs equal
# u_back's in every cycle from the fourth dsp_clk edge of the first reset.
# "output" takes the reset from sym_valid instead, which a port sees, and
# must fail.
set -euo pipefail

build=$1
mode=${2:-spec}
project=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$build"
mkdir -p "$build/src"

case $mode in
  spec) register=symbol_valid ;;
  output) register=sym_valid ;;
  *) echo "mutant_top_port_back: spec or output" >&2; exit 1 ;;
esac

# mutated copy of tarn_back
python3 - "$project/rtl/tarn_back.sv" "$build/src/tarn_back_mutant.sv" "$register" <<'PY'
import sys
source, target, register = sys.argv[1:]
text = open(source).read()
source_of = {"symbol_valid": "lane_sym_valid[0]", "sym_valid": "symbol_valid"}
zero = f"      {register} <= 1'b0;\n"
load = f"      {register} <= {source_of[register]};\n"
for line in (zero, load):
    if text.count(line) != 1:
        sys.exit(f"mutant_top_port_back: {line.strip()} is not in tarn_back.sv exactly once")
    text = text.replace(line, "")
at = text.rindex("endmodule")
text = text[:at] + f"  always_ff @(posedge clk) begin\n    {register} <= {source_of[register]};\n  end\n\n" + text[at:]
open(target, "w").write(text.replace("module tarn_back ", "module tarn_back_mutant ", 1))
PY

# The mutated copy sits beside u_back and reads the same wires, so this top
# runs as the RTL does, and the mutant's outputs are compared with u_back's.
# If they match in every cycle, a top built with the mutant drives every port
# as the RTL does, because the rest of it sees the same values. The lanes'
# symbol words are cut to free inputs that both copies share.
python3 - "$project/rtl/tarn_eq.sv" "$build/src/tarn_eq_port_back.sv" <<'PY'
import re
import sys
source, target = sys.argv[1:]
text = open(source).read()


def once(part):
    if text.count(part) != 1:
        sys.exit(f"mutant_top_port_back: {part.strip().splitlines()[0]!r} is not in tarn_eq.sv exactly once")
    return part


header = once("module tarn_eq (\n")
text = text.replace(header, "module tarn_eq_port_back (\n  input  wire [255:0]  free_sym_data,\n"
                    "  output wire [255:0]  mutant_sym_data,\n  output wire          mutant_sym_valid,\n"
                    "  output wire          mutant_sym_burst_start,\n  output wire          mutant_sym_burst_end,\n")
start = text.index(once("  tarn_back u_back (\n"))
end = text.index("  );\n", start) + len("  );\n")
block = text[start:end]
if block.count("(lane_sym_data)") != 1:
    sys.exit("mutant_top_port_back: u_back does not read lane_sym_data")
block = block.replace("(lane_sym_data)", "(free_sym_data)")
mutant = block.replace("  tarn_back u_back (", "  tarn_back_mutant u_back_mutant (")
for name in ("sym_data", "sym_valid", "sym_burst_start", "sym_burst_end"):
    mutant, count = re.subn(rf"\(({name})\)", rf"(mutant_\1)", mutant)
    if count != 1:
        sys.exit(f"mutant_top_port_back: u_back does not drive {name}")
text = text[:start] + block + "\n" + mutant + text[end:]
open(target, "w").write(text)
PY

python3 - "$project/tests/formal/lane_start_miter.sv" "$build/src/port_back_miter.sv" <<'PY'
import sys
source, target = sys.argv[1:]
text = open(source).read()
start = text.index("  // One step of the global clock")
end = text.index("  // The top's registers hold")
environment = text[start:end]

ports = ("dsp_clk mac_clk scan_clk dsp_rst_n mac_rst_n smp_data smp_valid smp_burst_start smp_burst_end "
         "s_axis_tdata s_axis_tkeep s_axis_tlast s_axis_tvalid m_axis_tready scan_mode scan_en scan_in").split()
header = text[text.index(") (\n") + 4:text.index(");\n")]
outputs = ("sym_data", "sym_valid", "sym_burst_start", "sym_burst_end")
widths = {"sym_data": "[255:0] "}
lines = ["module port_back_miter #(", "  parameter integer MIN_LOW_STEPS = 32", ") (",
         header.rstrip() + ",", "  input wire [255:0] free_sym_data", ");", ""]
for name in outputs:
    lines.append(f"  wire {widths.get(name, '')}gold_{name};")
    lines.append(f"  wire {widths.get(name, '')}mutant_{name};")
lines.append("")
lines.append("  tarn_eq_port_back u_top (")
connections = [f"    .{name} ({name})" for name in ports + ["free_sym_data"]]
connections += [f"    .{name} (gold_{name})" for name in outputs]
connections += [f"    .mutant_{name} (mutant_{name})" for name in outputs]
lines.append(",\n".join(connections))
lines.append("  );")
lines.append("")
lines.append(environment.rstrip())
lines.append("")
lines.append("  // u_back's registers hold their reset values from the third edge of the")
lines.append("  // first reset, so the outputs are compared from its fourth edge on.")
lines.append("  always @*")
lines.append("    if (reset_edges >= 3'd4) begin")
for name in outputs:
    lines.append(f"      assert (gold_{name} == mutant_{name});")
lines.append("    end")
lines.append("")
lines.append("endmodule")
open(target, "w").write("\n".join(lines) + "\n")
PY

sources="tarn_async_fifo.sv tarn_axis_rx.sv tarn_axis_tx.sv tarn_back.sv tarn_broadcast.sv tarn_clock_gate.sv
  tarn_clock_mux.sv tarn_context.sv tarn_ctrl.sv tarn_ctrl_desc.sv tarn_front.sv tarn_lane.sv tarn_reset_sync.sv
  tarn_rls.sv tarn_rls_mac.sv tarn_rls_mult.sv tarn_rls_recip.sv tarn_sram.sv tarn_sync.sv"
for name in $sources; do
  cp "$project/rtl/$name" "$build/src/"
done
cp "$project/tests/formal/lane_kit_cells.v" "$build/src/"
{
  cat <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top tarn_eq_port_back --ignore-assertions $(echo $sources) tarn_back_mutant.sv tarn_eq_port_back.sv lane_kit_cells.v
read_verilog -formal -sv port_back_miter.sv
# a step is half a dsp_clk period, so 32 steps are the minimum reset of 16 cycles
chparam -set MIN_LOW_STEPS 32 port_back_miter
hierarchy -top port_back_miter
# the SRAM macros have no model here, and their outputs become free inputs
cutpoint -blackbox
prep -top port_back_miter
flatten
opt_clean

[files]
SBY
  for name in $sources tarn_back_mutant.sv tarn_eq_port_back.sv lane_kit_cells.v port_back_miter.sv; do
    echo "src/$name"
  done
} > "$build/port_back.sby"

cd "$build"
TMPDIR=/tmp timeout 1200 sby -f port_back.sby > sby.out 2>&1 || true
grep -h "DONE\|failed assertion\|summary" sby.out | tail -n 4
grep -q "DONE (PASS" sby.out || { echo "mutant_top_port_back: no proof ($mode)"; exit 1; }
echo "mutant_top_port_back: with every reset of 16 cycles or more, the copy of tarn_back without the reset of symbol_valid drives all four outputs as u_back does inside tarn_eq"

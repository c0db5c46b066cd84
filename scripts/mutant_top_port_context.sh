#!/bin/bash
# usage: mutant_top_port_context.sh BUILD_DIR head_onu|sram_gate [port|held|early|visible]
# Proves that mutant 5 ("head_onu", the head ONU register out of its reset)
# and mutant 103 ("sram_gate", the sram gate open in every cycle with
# 'pin_start | start' stuck at 1) change no output of the region around
# tarn_ctrl and tarn_context, and so no port of tarn_eq. The bad inputs must
# fail: "held" (5) asks the read words of the two copies to match as long as
# the RTL's last sram edge was a read; "early" (103) asks them to match in
# the start cycle, one cycle before the capture takes them; "visible" adds
# config_read stuck at 0, which a port sees, to either mutant.
#
# The region is cut from tarn_eq by instance: u_ctrl, u_context with its
# srams, u_sram_gate and the sram_enable flop. Both copies take the same
# inputs, each free or shared. If every output of the region with a load in
# tarn_eq matches in every step, the rest of tarn_eq, which is the same in
# both, sees the same values, and by induction over time so do its ports.
set -euo pipefail

build=$1
mutant=$2
mode=${3:-port}
project=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$build"
mkdir -p "$build/src"

case $mutant:$mode in
  head_onu:port|head_onu:visible) extra="$build/src/head_onu.sv" ;;
  head_onu:held) extra="$build/src/head_onu_held.sv" ;;
  sram_gate:port|sram_gate:visible) extra=/dev/null ;;
  sram_gate:early) extra="$project/tests/formal/port_context_early.sv" ;;
  *) echo "mutant_top_port_context: head_onu with port, held or visible, or sram_gate with port, early or visible" >&2; exit 1 ;;
esac

# the head ONUs and the addresses of unused reads may differ, and the
# mutant's head ONU has no init, so it starts from any value
if [ "$mutant" = head_onu ]; then
  unmatched="--unmatched head_onu sram_address"
  initial="select -set free w:u_mutant.u_ctrl.u_desc.head_onu %co1 t:\$ff %i
select -assert-count 1 @free
setundef -zero -init t:* @free %d"
  proved="with the head ONU out of its reset"
  bounded="the read words match while the RTL's last sram edge was a read"
else
  unmatched=""
  initial="setundef -zero -init"
  proved="with the sram gate open in every cycle"
  bounded="the read words match in every start cycle"
fi

python3 - "$project/rtl" "$build/src" "$mutant" "$mode" <<'PY'
import sys
source, target, mutant, mode = sys.argv[1:]
text = open(f"{source}/tarn_ctrl_desc.sv").read()
for line in ("      head_onu <= 8'd0;\n", "      head_onu <= fifo_data[7:0];\n"):
    if text.count(line) != 1:
        sys.exit(f"mutant_top_port_context: {line.strip()} is not in tarn_ctrl_desc.sv exactly once")
    text = text.replace(line, "")
at = text.rindex("endmodule")
text = text[:at] + "  always_ff @(posedge clk) begin\n    if (fifo_read) begin\n      head_onu <= fifo_data[7:0];\n    end\n  end\n\n" + text[at:]
if mutant == "sram_gate":
    text = open(f"{source}/tarn_ctrl_desc.sv").read()
open(f"{target}/tarn_ctrl_desc_mutant.sv", "w").write(text.replace("module tarn_ctrl_desc ", "module tarn_ctrl_desc_mutant ", 1))

text = open(f"{source}/tarn_ctrl.sv").read()
if text.count("  tarn_ctrl_desc u_desc (") != 1:
    sys.exit("mutant_top_port_context: u_desc is not in tarn_ctrl.sv exactly once")
text = text.replace("  tarn_ctrl_desc u_desc (", "  tarn_ctrl_desc_mutant u_desc (")
if mutant == "sram_gate":
    line = "  assign sram_gate_next = pin_start | start | (smp_burst_end & (pin_start | live));\n"
    if text.count(line) != 1:
        sys.exit("mutant_top_port_context: the sram gate's enable is not in tarn_ctrl.sv exactly once")
    text = text.replace(line, "  assign sram_gate_next = 1'b1 | (smp_burst_end & (pin_start | live));\n")
if mode == "visible":
    if text.count("  assign config_read = ~config_empty;\n") != 1:
        sys.exit("mutant_top_port_context: config_read is not assigned once in tarn_ctrl.sv")
    text = text.replace("  assign config_read = ~config_empty;\n", "  assign config_read = 1'b0;\n")
open(f"{target}/tarn_ctrl_mutant.sv", "w").write(text.replace("module tarn_ctrl ", "module tarn_ctrl_mutant ", 1))
PY

# induction strengthening: the head ONUs differ only while the head is
# empty, and a start reads the head that the burst is classified against
cat > "$build/src/head_onu.sv" <<'SV'
  always_comb begin
    assert (u_gold.sram_enable == u_mutant.sram_enable);
    if (u_gold.u_ctrl.u_desc.head_valid) begin
      assert (u_gold.u_ctrl.head_onu == u_mutant.u_ctrl.head_onu);
    end
    if (u_gold.u_ctrl.start) begin
      assert (u_gold.u_ctrl.sram_address == u_gold.u_ctrl.head_onu);
      assert (u_mutant.u_ctrl.sram_address == u_mutant.u_ctrl.head_onu);
    end
    if (u_gold.u_ctrl.use_stored) begin
      assert (u_gold.u_ctrl.matched);
    end
    if (u_gold.u_ctrl.sram_access && u_gold.u_ctrl.store) begin
      assert (u_gold.u_ctrl.sram_address == u_mutant.u_ctrl.sram_address);
    end
  end
SV
cat "$build/src/head_onu.sv" "$project/tests/formal/port_context_held.sv" > "$build/src/head_onu_held.sv"

# region boundary
cp "$project"/rtl/*.sv "$project/tests/formal/lane_kit_cells.v" "$project/tests/formal/port_context_fakeram.sv" "$build/src/"
cd "$build/src"
top="read_slang --keep-hierarchy --top tarn_eq --ignore-assertions $(cd "$project/rtl" && echo *.sv) lane_kit_cells.v
hierarchy -top tarn_eq
proc
opt_clean
cd tarn_eq
select -set region c:u_ctrl c:u_context c:u_sram_gate w:sram_enable %ci1 c:* %i w:sram_gate_next %co1 c:* %i"

timeout 300 yosys -q -l ../cut.log -p "$top
  submod -name port_context_cut @region
  cd
  tee -q -o ../inputs.txt select -list port_context_cut/i:*
  tee -q -o ../outputs.txt select -list port_context_cut/o:*" > /dev/null

python3 "$project/scripts/mutant_top_port_context.py" "$project/rtl" ../inputs.txt ../outputs.txt . \
  --kit lane_kit_cells.v --extra "$extra" $unmatched

# nets inside the region that nothing else in tarn_eq reads
checks=""
for net in $(cat inner.txt); do
  checks+="select -assert-none w:$net %co1 c:* %i @region %d; select -assert-none w:$net x:* %i; "
done
timeout 300 yosys -q -l ../loads.log -p "$top
  $checks" > /dev/null

# Abstractions, each an over-approximation:
# - inputs of the region are free and shared, hold_open, scan_en and the
#   store gate's clock among them, so they cover every value that the rest
#   of tarn_eq can drive.
# - the sram array is not kept. A read word is free, and shared by the
#   copies only when both read one address at one edge, where the asserted
#   equal writes leave both arrays equal.
# - the X that a macro returns after an edge with ce low is free and
#   separate in each copy, and so is every X bit of a $shiftx.
# scan_mode is tied low, as in func mode. With it high every read returns X
# and dsp_root comes from scan_clk.
# A step is half a dsp_root period, and clk2fflogic gives the falling-edge
# registers and the kit's latch-based clock gate their own timing.
sources="tarn_ctrl.sv tarn_ctrl_desc.sv tarn_context.sv tarn_sram.sv tarn_clock_gate.sv port_context_cells.v
  port_context_fakeram.sv tarn_ctrl_desc_mutant.sv tarn_ctrl_mutant.sv port_context_region.sv port_context_miter.sv"
miter="read_verilog -formal port_context_past.v
read_slang --top port_context_miter $(echo $sources)
prep -top port_context_miter
flatten
techmap t:\$shiftx
setundef -anyseq
clk2fflogic
$initial
opt -full
select -assert-none t:\$assume"

if [ "$mode" = port ] || [ "$mode" = visible ]; then
  timeout 300 yosys -q -l ../aiger.log -p "$miter
    techmap
    opt -fast
    dffunmap
    aigmap
    opt_clean
    write_aiger -zinit ../miter.aig" > /dev/null 2>&1 || { tail -n 3 ../aiger.log; exit 1; }
  cd ..
  # k-induction of depth 2 after merging the registers that stay equal
  abc="read_aiger miter.aig; print_stats; strash; &get; &scorr; &put; print_stats; orpos; bmc3 -F 4; ind -F 2 -v"
  TMPDIR=/tmp timeout 900 yosys-abc -c "$abc" > abc.out 2>&1 || true
  grep -E "^No output asserted|was asserted in frame|^Networks are" abc.out
  if grep -q "was asserted in frame" abc.out || ! grep -q "^No output asserted in 4 frames" abc.out ||
     ! grep -q "^Networks are equivalent" abc.out; then
    echo "mutant_top_port_context: no proof ($mutant $mode)"
    exit 1
  fi
  echo "mutant_top_port_context: $proved, every output of the region with a load in tarn_eq matches the RTL"
  exit 0
fi

cd ..
cat > $mutant.sby <<SBY
[options]
mode bmc
depth 24

[engines]
abc bmc3

[script]
$miter

[files]
src/port_context_past.v
$(for file in $sources; do echo "src/$file"; done)
SBY

TMPDIR=/tmp timeout 900 sby -f $mutant.sby > sby.out 2>&1 || true
grep -E "was asserted in frame|DONE" sby.out | tail -n 2
grep -q "DONE (PASS" sby.out || { echo "mutant_top_port_context: no proof ($mutant $mode)"; exit 1; }
echo "mutant_top_port_context: $bounded"

#!/bin/bash
# usage: mutant_top_port_engine.sh BUILD_DIR valid|busy [ports|always|early|phase]
# Proves that tarn_eq's ports see neither mutant 95 ("valid", result_valid of
# MAC 1 held at 1) nor mutant 107 ("busy", capture held at 1 in busy_next).
# The bad inputs must fail: "always" (95) asks MAC 1's first Pu row to match
# in every cycle, which the stale tags of a reset break; "early" (107) asks
# the operands of MAC 0 to match in the first step of an update, where they
# still come from the mutant's run on the last window; "phase" gives the
# controller a capture at phase 40.
set -euo pipefail

build=$1
mutant=$2
mode=${3:-ports}
project=$(cd "$(dirname "$0")/.." && pwd)

case $mutant:$mode in
  valid:ports|valid:always|valid:phase) number=95 ;;
  busy:ports|busy:early|busy:phase) number=107 ;;
  *) echo "mutant_top_port_engine: valid with ports, always or phase, or busy with ports, early or phase" >&2; exit 1 ;;
esac

rm -rf "$build"
mkdir -p "$build/src"
cp "$project"/rtl/tarn_rls_mac.sv "$project"/rtl/tarn_rls_mult.sv "$project"/rtl/tarn_rls_recip.sv \
  "$project"/rtl/tarn_broadcast.sv "$project"/rtl/tarn_ctrl_desc.sv "$build/src/"
python3 "$project/scripts/mutant_top_port_engine.py" "$project" "$build" "$mutant" "$mode"
cd "$build"

# The region is u_rls with the broadcast's two tap stages. All its flops are
# on engine_clk and its outputs come from flops, so one step per engine_clk
# edge is exact. Both copies take the same inputs at every edge, from one RTL
# copy of the rest of tarn_eq. When engine_p, engine_taps and tap_data match
# at every edge, and engine_clamped at every commit, the rest of tarn_eq sees
# the same values as with the RTL, so by induction over time every port of
# tarn_eq matches in every cycle. engine_ready has no load, taps_next stays
# inside the region, and the controller reads engine_clamped only anded with
# the commit (loads.ys), which the protocol run puts at an engine edge.

# loads of the region's outputs
if [ "$mode" = ports ]; then
  timeout 300 yosys -q -l loads.log loads.ys > /dev/null \
    || { echo "mutant_top_port_engine: the loads of the engine's outputs have changed"; exit 1; }
fi

# commits only at engine edges, while the RTL's engine is ready
if [ "$mode" = ports ] || [ "$mode" = phase ]; then
  TMPDIR=/tmp timeout 900 sby -f protocol.sby > protocol.out 2>&1 || true
  tail -n 1 protocol.out
  grep -q "DONE (PASS" protocol.out || { echo "mutant_top_port_engine: no proof of the commit protocol ($mutant $mode)"; exit 1; }
fi

# both engines, one step per engine_clk edge
if [ "$mode" = ports ]; then
  for run in ports_?.sby; do
    TMPDIR=/tmp timeout 900 sby -f "$run" > "${run%.sby}.out" 2>&1 &
  done
  wait
  for run in ports_?.sby; do
    tail -n 1 "${run%.sby}.out"
    grep -q "DONE (PASS" "${run%.sby}.out" || { echo "mutant_top_port_engine: no proof at the engine's outputs (${run%.sby})"; exit 1; }
  done
elif [ "$mode" != phase ]; then
  TMPDIR=/tmp timeout 900 sby -f ports.sby > ports.out 2>&1 || true
  tail -n 1 ports.out
  grep -q "DONE (PASS" ports.out || { echo "mutant_top_port_engine: no proof at the engine's outputs ($mutant $mode)"; exit 1; }
fi

echo "mutant_top_port_engine: p_out, taps_out and the tap words match the RTL's at every engine edge, and the clamp flag at every commit, so no port of tarn_eq sees mutant $number"

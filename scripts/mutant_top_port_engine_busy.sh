#!/bin/bash
# usage: mutant_top_port_engine_busy.sh BUILD_DIR [ports|early|phase]
# Proves that tarn_eq's ports do not see mutant 107, capture held at 1 in
# busy_next. "early" asks the operands of MAC 0 to match in the first step of
# an update, where they still come from the mutant's run on the last window,
# and "phase" gives the controller a capture at phase 40. Both must fail.
set -euo pipefail

build=$1
mode=${2:-ports}
project=$(cd "$(dirname "$0")/.." && pwd)

case $mode in
  ports|early|phase) ;;
  *) echo "mutant_top_port_engine_busy: ports, early or phase" >&2; exit 1 ;;
esac

rm -rf "$build"
mkdir -p "$build/src"
cp "$project"/rtl/tarn_rls_mac.sv "$project"/rtl/tarn_rls_mult.sv "$project"/rtl/tarn_rls_recip.sv \
  "$project"/rtl/tarn_broadcast.sv "$project"/rtl/tarn_ctrl_desc.sv "$build/src/"
python3 "$project/scripts/mutant_top_port_engine.py" "$project" "$build" busy "$mode"
cd "$build"

# The region is u_rls with the broadcast's two tap stages. All its flops are
# on engine_clk and its outputs come from flops, so one step per engine_clk
# edge is exact. Both copies take the same inputs at every edge, from one RTL
# copy of the rest of tarn_eq. When engine_p, engine_taps and tap_data match
# at every edge, the rest of tarn_eq sees the same values as with the RTL, so
# by induction over time every port of tarn_eq matches in every cycle.
# engine_ready has no load and taps_next stays inside the region (loads.ys).

# loads of the region's outputs
if [ "$mode" = ports ]; then
  timeout 300 yosys -q -l loads.log loads.ys > /dev/null \
    || { echo "mutant_top_port_engine_busy: the loads of the engine's outputs have changed"; exit 1; }
fi

# commits only while the RTL's engine is ready
if [ "$mode" != early ]; then
  TMPDIR=/tmp timeout 900 sby -f protocol.sby > protocol.out 2>&1 || true
  tail -n 1 protocol.out
  grep -q "DONE (PASS" protocol.out || { echo "mutant_top_port_engine_busy: no proof of the commit protocol ($mode)"; exit 1; }
fi

# both engines, one step per engine_clk edge
if [ "$mode" = ports ]; then
  for run in ports_?.sby; do
    TMPDIR=/tmp timeout 900 sby -f "$run" > "${run%.sby}.out" 2>&1 &
  done
  wait
  for run in ports_?.sby; do
    tail -n 1 "${run%.sby}.out"
    grep -q "DONE (PASS" "${run%.sby}.out" || { echo "mutant_top_port_engine_busy: no proof at the engine's outputs (${run%.sby})"; exit 1; }
  done
elif [ "$mode" != phase ]; then
  TMPDIR=/tmp timeout 900 sby -f ports.sby > ports.out 2>&1 || true
  tail -n 1 ports.out
  grep -q "DONE (PASS" ports.out || { echo "mutant_top_port_engine_busy: no proof at the engine's outputs ($mode)"; exit 1; }
fi

echo "mutant_top_port_engine_busy: p_out, taps_out and the tap words match the RTL's at every engine edge, so no port of tarn_eq sees mutant 107"

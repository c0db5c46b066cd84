#!/bin/bash
# usage: mutant_top_port_icg.sh BUILD_DIR [enable|late]
# Proves, on the kit cell's function, that a register behind the clock gate
# takes exactly the rising edges at the end of the cycles in which
# enable | test_enable is high, as the proofs of mutants 14, 95 and 107 model
# it. "late" uses the enable of the cycle before, and must fail.
set -euo pipefail

build=$1
mode=${2:-enable}
project=$(cd "$(dirname "$0")/.." && pwd)
case $mode in
  enable) late=0 ;;
  late) late=1 ;;
  *) echo "mutant_top_port_icg: enable or late" >&2; exit 1 ;;
esac
rm -rf "$build"
mkdir -p "$build"

cat > "$build/icg.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal -sv icg_enable_check.sv
read_verilog lane_kit_cells.v
chparam -set LATE $late icg_enable_check
prep -top icg_enable_check

[files]
$project/tests/formal/icg_enable_check.sv
$project/tests/formal/lane_kit_cells.v
SBY

cd "$build"
TMPDIR=/tmp timeout 300 sby -f icg.sby > sby.out 2>&1 || true
grep -h "DONE\|failed assertion" sby.out | tail -n 2
grep -q "DONE (PASS" sby.out || { echo "mutant_top_port_icg: no proof ($mode)"; exit 1; }
echo "mutant_top_port_icg: behind the clock gate a register takes the edge that ends every cycle with enable | test_enable high, and no other"

#!/bin/bash
# usage: mutant_top_lane_sum.sh BUILD_DIR [BIT]
# Proves tarn_lane with one bit of component 1's pair sum held at 1 equal to
# the RTL. BIT defaults to 2, the bit of the drawn mutant.
set -euo pipefail

build=$1
bit=${2:-2}
project=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$build"

# mutated copy
line="    assign acc = partial[c][0] + partial[c][1] + ACC_WIDTH'(1 << (SHIFT - 1));"
mutated="    assign acc = ((partial[c][0] + partial[c][1]) | ACC_WIDTH'(c == 1 ? (1 << $bit) : 0)) + ACC_WIDTH'(1 << (SHIFT - 1));"
count=$(grep -cxF "$line" "$project/rtl/tarn_lane.sv" || true)
if [ "$count" != 1 ]; then
  echo "mutant_top_lane_sum: the sum line is not in rtl/tarn_lane.sv exactly once" >&2
  exit 1
fi
python3 - "$project/rtl/tarn_lane.sv" "$build/tarn_lane_mutant.sv" "$line" "$mutated" <<'PY'
import sys
source, target, line, mutated = sys.argv[1:]
text = open(source).read().replace(line, mutated)
open(target, "w").write(text.replace("module tarn_lane ", "module tarn_lane_mutant ", 1))
PY

# acc itself differs, by design of the mutant; every register and output must match
echo 'g_component[1].acc' > "$build/unmatched.txt"

cat > "$build/proof.ys" <<YS
read_slang --top tarn_lane --ignore-assertions $project/rtl/tarn_lane.sv
read_slang --top tarn_lane_mutant --ignore-assertions $build/tarn_lane_mutant.sv
proc
memory
opt_clean
rename tarn_lane gold
rename tarn_lane_mutant gate
async2sync
equiv_make -blacklist $build/unmatched.txt gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
YS

cd "$build"
TMPDIR=/tmp yosys -q -l proof.log proof.ys
grep -A1 "^Found [0-9]* \$equiv cells" proof.log || true
echo "mutant_top_lane_sum: bit $bit of the pair sum changes no output of tarn_lane"

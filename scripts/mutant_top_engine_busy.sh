#!/bin/bash
# usage: mutant_top_engine_busy.sh BUILD_DIR [busy|always]
# Proves on tarn_rls with capture held at 1 in busy_next that the mutated
# sequencer issues the same words as the RTL's in every cycle in which the
# RTL's engine is busy. "always" asks it in every cycle and must fail.
set -euo pipefail

build=$1
when=${2:-busy}
project=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$build"
mkdir -p "$build/src"

case $when in
  busy) condition="u_gold.busy" ;;
  always) condition="1'b1" ;;
  *) echo "mutant_top_engine_busy: busy or always" >&2; exit 1 ;;
esac

# both copies lose the RTL's assertion on ready, which the environment assumes
python3 - "$project/rtl/tarn_rls.sv" "$build/src" <<'PY'
import sys
source, target = sys.argv[1:]
text = open(source).read()
own = """  always_ff @(posedge clk) begin
    if (rst_n && commit) begin
      assert (ready);
    end
  end
"""
if text.count(own) != 1:
    sys.exit("mutant_top_engine_busy: the assertion on ready is not in tarn_rls.sv exactly once")
text = text.replace(own, "")
open(f"{target}/tarn_rls.sv", "w").write(text)

# capture held at 1 for busy_next only
line = """    end else if (capture) begin
      busy_next = 1'b1;
      step_next = 7'd1;
    end else if (busy && step != 7'(DONE_STEP)) begin
      step_next = step + 7'd1;
    end
"""
mutated = """    end else begin
      busy_next = 1'b1;
      if (capture) begin
        step_next = 7'd1;
      end else if (busy && step != 7'(DONE_STEP)) begin
        step_next = step + 7'd1;
      end
    end
"""
if text.count(line) != 1:
    sys.exit("mutant_top_engine_busy: the sequencer is not in tarn_rls.sv exactly once")
text = text.replace(line, mutated)
open(f"{target}/tarn_rls_mutant.sv", "w").write(text.replace("module tarn_rls ", "module tarn_rls_mutant ", 1))
PY

cat > "$build/sequencer.sv" <<SV
  // the controller commits only when the engine is ready, as the RTL asserts
  always_comb begin
    if (rst_n && commit) begin
      assume (u_gold.ready);
    end
  end

  always_comb begin
    if ($condition) begin
      assert (u_mutant.busy);
      assert (u_gold.step == u_mutant.step);
      assert (u_gold.issue_q[0] == u_mutant.issue_q[0]);
      assert (u_gold.issue_q[1] == u_mutant.issue_q[1]);
      assert (u_gold.ready == u_mutant.ready);
    end
  end
SV

python3 "$project/scripts/mutant_top_miter.py" "$project/rtl/tarn_rls.sv" tarn_rls tarn_rls_mutant \
  mutant_top_rls_formal "$build/src/mutant_top_rls_formal.sv" \
  --free p_out taps_out taps_next ready clamped --extra "$build/sequencer.sv"
cp "$project"/rtl/tarn_rls_mac.sv "$project"/rtl/tarn_rls_mult.sv "$project"/rtl/tarn_rls_recip.sv "$build/src/"

cat > "$build/engine_busy.sby" <<'SBY'
[options]
mode prove
depth 4

[engines]
smtbmc z3

[script]
read_slang --top mutant_top_rls_formal tarn_rls_mult.sv tarn_rls_mac.sv tarn_rls_recip.sv tarn_rls.sv tarn_rls_mutant.sv mutant_top_rls_formal.sv
prep -top mutant_top_rls_formal
flatten
setundef -zero -init
opt -full

[files]
src/tarn_rls_mult.sv
src/tarn_rls_mac.sv
src/tarn_rls_recip.sv
src/tarn_rls.sv
src/tarn_rls_mutant.sv
src/mutant_top_rls_formal.sv
SBY

cd "$build"
TMPDIR=/tmp timeout 300 sby -f engine_busy.sby > sby.out 2>&1 || true
tail -n 3 sby.out
grep -q "DONE (PASS" sby.out || { echo "mutant_top_engine_busy: no proof ($when)"; exit 1; }
echo "mutant_top_engine_busy: while the RTL's engine is busy, both sequencers hold the same step and issue the same words"

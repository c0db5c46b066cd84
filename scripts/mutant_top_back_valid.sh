#!/bin/bash
# usage: mutant_top_back_valid.sh BUILD_DIR [RESET_EDGES]
# Proves tarn_back with symbol_valid out of its reset equal to the RTL at
# every output, for core resets of at least RESET_EDGES edges (default 16).
set -euo pipefail

build=$1
reset_edges=${2:-16}
project=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$build"
mkdir -p "$build/src"

# mutated copy
python3 - "$project/rtl/tarn_back.sv" "$build/src/tarn_back_mutant.sv" <<'PY'
import sys
source, target = sys.argv[1:]
text = open(source).read()
for line in ("      symbol_valid <= 1'b0;\n", "      symbol_valid <= lane_sym_valid[0];\n"):
    if text.count(line) != 1:
        sys.exit(f"mutant_top_back_valid: {line.strip()} is not in tarn_back.sv exactly once")
    text = text.replace(line, "")
at = text.rindex("endmodule")
text = text[:at] + "  always_ff @(posedge clk) begin\n    symbol_valid <= lane_sym_valid[0];\n  end\n\n" + text[at:]
open(target, "w").write(text.replace("module tarn_back ", "module tarn_back_mutant ", 1))
PY

# environment of u_back in the top
cat > "$build/environment.sv" <<SV
  logic       rst_n_q = 1'b1;
  logic       rst_n_q2 = 1'b1;
  logic [4:0] low_edges = '0;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    rst_n_q2 <= rst_n_q;
    low_edges <= rst_n ? 5'd0 : (low_edges == 5'd31) ? low_edges : low_edges + 5'd1;
  end

  always_comb begin
    // A pin reset lasts 16 cycles at least (specification, Reset), and the
    // synchronizer and the two-stage pipeline keep core_rst_n low as long.
    if (low_edges != 5'd0 && low_edges < 5'd$reset_edges) begin
      assume (!rst_n);
    end

    // tarn_lane registers rst_n once more before its flag register, so lane
    // 0's sym_valid is low after any edge that follows a low rst_n edge.
    if (!rst_n_q2) begin
      assume (!lane_sym_valid[0]);
    end
  end
SV

python3 "$project/scripts/mutant_top_miter.py" "$project/rtl/tarn_back.sv" tarn_back tarn_back_mutant \
  mutant_top_back_formal "$build/src/mutant_top_back_formal.sv" --extra "$build/environment.sv"
cp "$project/rtl/tarn_back.sv" "$build/src/"

cat > "$build/back_valid.sby" <<'SBY'
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top mutant_top_back_formal tarn_back.sv tarn_back_mutant.sv mutant_top_back_formal.sv
prep -top mutant_top_back_formal
flatten
setundef -zero -init
opt -full

[files]
src/tarn_back.sv
src/tarn_back_mutant.sv
src/mutant_top_back_formal.sv
SBY

cd "$build"
TMPDIR=/tmp timeout 300 sby -f back_valid.sby > sby.out 2>&1 || true
tail -n 3 sby.out
grep -q "DONE (PASS" sby.out || { echo "mutant_top_back_valid: no proof ($reset_edges reset edges)"; exit 1; }
echo "mutant_top_back_valid: every output of tarn_back matches the RTL with resets of $reset_edges edges or more"

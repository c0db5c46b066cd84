#!/bin/bash
# usage: mutant_top_mac_valid.sh BUILD_DIR [settled|always]
# Proves on a copy of tarn_rls that each MAC's result_valid equals a nonzero
# op in its result tag. "settled" asks it once a reset has been taken and rst_n has been high for four edges,
# "always" in every cycle, which must fail because the tag pipeline has no
# reset.
set -euo pipefail

build=$1
when=${2:-settled}
project=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$build"
mkdir -p "$build/src"

case $when in
  settled) condition="settled" ;;
  always) condition="1'b1" ;;
  *) echo "mutant_top_mac_valid: settled or always" >&2; exit 1 ;;
esac

cp "$project"/rtl/tarn_rls_mac.sv "$project"/rtl/tarn_rls_mult.sv "$project"/rtl/tarn_rls_recip.sv "$build/src/"

# the property goes into the copy, ahead of its last endmodule
python3 - "$project/rtl/tarn_rls.sv" "$build/src/tarn_rls.sv" "$condition" <<'PY'
import sys
source, target, condition = sys.argv[1:]
text = open(source).read()
# the RTL's own assertion is about the controller, as in the mutation draw
own = "      assert (ready);\n"
if text.count(own) != 1:
    sys.exit("mutant_top_mac_valid: the assertion on ready is not in tarn_rls.sv exactly once")
text = text.replace(own, "")
at = text.rindex("endmodule")
check = f"""
  // a reset taken, then rst_n high at the last four edges
  logic       reset_taken = 1'b0;
  logic [3:0] high_edges = '0;

  always_ff @(posedge clk) begin
    reset_taken <= reset_taken | ~rst_n;
    high_edges <= {{high_edges[2:0], rst_n}};
  end

  wire settled = reset_taken & (&high_edges);

  always_comb begin
    if ({condition}) begin
      assert (result_valid[0] == (result_op[0] != 3'd0));
      assert (result_valid[1] == (result_op[1] != 3'd0));
    end
  end

"""
open(target, "w").write(text[:at] + check + text[at:])
PY

cat > "$build/src/mutant_top_rls_formal.sv" <<'SV'
module mutant_top_rls_formal (
  input wire           clk,
  input wire           rst_n,
  input wire           load,
  input wire [1007:0]  p_in,
  input wire [383:0]   taps_in,
  input wire [15:0]    lambda,
  input wire [17:0]    lambda_inv,
  input wire           capture,
  input wire [83:0]    window,
  input wire           error_valid,
  input wire [47:0]    error,
  input wire           commit,
  input wire           abort
);

  tarn_rls u_rls (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (load),
    .p_in        (p_in),
    .taps_in     (taps_in),
    .lambda      (lambda),
    .lambda_inv  (lambda_inv),
    .capture     (capture),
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

endmodule
SV

cat > "$build/mac_valid.sby" <<'SBY'
[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top mutant_top_rls_formal tarn_rls_mult.sv tarn_rls_mac.sv tarn_rls_recip.sv tarn_rls.sv mutant_top_rls_formal.sv
prep -top mutant_top_rls_formal
flatten
memory -nomap
opt_clean

[files]
src/tarn_rls_mult.sv
src/tarn_rls_mac.sv
src/tarn_rls_recip.sv
src/tarn_rls.sv
src/mutant_top_rls_formal.sv
SBY

cd "$build"
TMPDIR=/tmp timeout 600 sby -f mac_valid.sby > sby.out 2>&1 || true
tail -n 3 sby.out
grep -q "DONE (PASS" sby.out || { echo "mutant_top_mac_valid: no proof ($when)"; exit 1; }
echo "mutant_top_mac_valid: result_valid equals a nonzero op whenever rst_n has been high for four edges"

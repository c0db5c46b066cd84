#!/bin/bash
# usage: mutant_top_head_onu.sh BUILD_DIR [used|always]
# Proves tarn_ctrl with the head ONU register out of its reset equal to the
# RTL at every output but sram_address. "used" asks sram_address to match at
# every store and at every read whose data the capture takes, "always" in
# every cycle, which must fail.
set -euo pipefail

build=$1
when=${2:-used}
project=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$build"
mkdir -p "$build/src"

case $when in
  used) free="sram_address" ;;
  always) free="" ;;
  *) echo "mutant_top_head_onu: used or always" >&2; exit 1 ;;
esac

# mutated copies of the head and its controller
python3 - "$project/rtl" "$build/src" <<'PY'
import sys
source, target = sys.argv[1:]
text = open(f"{source}/tarn_ctrl_desc.sv").read()
for line in ("      head_onu <= 8'd0;\n", "      head_onu <= fifo_data[7:0];\n"):
    if text.count(line) != 1:
        sys.exit(f"mutant_top_head_onu: {line.strip()} is not in tarn_ctrl_desc.sv exactly once")
    text = text.replace(line, "")
at = text.rindex("endmodule")
text = text[:at] + "  always_ff @(posedge clk) begin\n    if (fifo_read) begin\n      head_onu <= fifo_data[7:0];\n    end\n  end\n\n" + text[at:]
open(f"{target}/tarn_ctrl_desc_mutant.sv", "w").write(text.replace("module tarn_ctrl_desc ", "module tarn_ctrl_desc_mutant ", 1))

text = open(f"{source}/tarn_ctrl.sv").read()
if text.count("  tarn_ctrl_desc u_desc (") != 1:
    sys.exit("mutant_top_head_onu: u_desc is not in tarn_ctrl.sv exactly once")
text = text.replace("  tarn_ctrl_desc u_desc (", "  tarn_ctrl_desc_mutant u_desc (")
open(f"{target}/tarn_ctrl_mutant.sv", "w").write(text.replace("module tarn_ctrl ", "module tarn_ctrl_mutant ", 1))
PY

# every register of the two copies matches but the head ONU and the address
python3 - "$project/rtl" "$build/registers.sv" <<'PY'
import re
import sys
source, target = sys.argv[1:]
lines = ["  always_comb begin"]
for module, prefix in (("tarn_ctrl", ""), ("tarn_ctrl_desc", "u_desc.")):
    text = open(f"{source}/{module}.sv").read()
    for name in sorted(set(re.findall(r"^\s+(\w+)(?:\[[^]]*\])?\s*<=", text, re.M))):
        if name in ("head_onu", "sram_address"):
            continue
        lines.append(f"    assert (u_gold.{prefix}{name} == u_mutant.{prefix}{name});")
lines.append("  end")
open(target, "w").write("\n".join(lines) + "\n\n")
PY

# the sram reads that the context takes
cat "$build/registers.sv" - > "$build/reads.sv" <<'SV'
  logic       access_q = 1'b0;
  logic       write_q = 1'b0;
  logic [7:0] gold_address_q = '0;
  logic [7:0] mutant_address_q = '0;

  always_ff @(posedge clk) begin
    access_q <= gold_sram_access;
    write_q <= gold_sram_write;
    gold_address_q <= gold_sram_address;
    mutant_address_q <= mutant_sram_address;
  end

  always_comb begin
    if (u_gold.u_desc.head_valid) begin
      assert (u_gold.head_onu == u_mutant.head_onu);
    end
    if (u_gold.start) begin
      assert (u_gold.sram_address == u_gold.head_onu);
      assert (u_mutant.sram_address == u_mutant.head_onu);
    end
    if (u_gold.use_stored) begin
      assert (u_gold.matched);
    end
  end

  // tarn_context takes the read word only at a capture with use_stored set,
  // and that word comes from the sram edge that ends the cycle before
  always_comb begin
    if (gold_sram_access && gold_sram_write) begin
      assert (gold_sram_address == mutant_sram_address);
    end
    if (gold_context_capture && gold_context_use_stored) begin
      assert (access_q && !write_q && gold_address_q == mutant_address_q);
    end
  end
SV

python3 "$project/scripts/mutant_top_miter.py" "$project/rtl/tarn_ctrl.sv" tarn_ctrl tarn_ctrl_mutant \
  mutant_top_ctrl_formal "$build/src/mutant_top_ctrl_formal.sv" --free $free --extra "$build/reads.sv"
cp "$project/rtl/tarn_ctrl.sv" "$project/rtl/tarn_ctrl_desc.sv" "$build/src/"

cat > "$build/head_onu.sby" <<'SBY'
[options]
mode prove
depth 4

[engines]
smtbmc z3

[script]
read_slang --top mutant_top_ctrl_formal tarn_ctrl_desc.sv tarn_ctrl.sv tarn_ctrl_desc_mutant.sv tarn_ctrl_mutant.sv mutant_top_ctrl_formal.sv
prep -top mutant_top_ctrl_formal
flatten
setundef -zero -init
opt -full
opt_merge -share_all
techmap t:$shiftx
setundef -zero
opt -full

[files]
src/tarn_ctrl_desc.sv
src/tarn_ctrl.sv
src/tarn_ctrl_desc_mutant.sv
src/tarn_ctrl_mutant.sv
src/mutant_top_ctrl_formal.sv
SBY

cd "$build"
TMPDIR=/tmp timeout 300 sby -f head_onu.sby > sby.out 2>&1 || true
tail -n 3 sby.out
grep -q "DONE (PASS" sby.out || { echo "mutant_top_head_onu: no proof ($when)"; exit 1; }
echo "mutant_top_head_onu: tarn_ctrl matches the RTL at every output, and at sram_address for every store and every read the capture uses"

#!/bin/bash
# usage: mutant_top_port_gate.sh BUILD_DIR [ports|early|closed|acc]
# Mutant 14 holds engine_enable at 1. The engine region (u_rls and the tap
# words of u_broadcast) is built twice, the RTL's copy on the edges that its
# gate passes and the mutant's on every edge, beside one shared copy of the
# controller, the reset pipeline, the hold counter and the enable flops. Every
# other input of the region is free and the same for both copies. If every
# output with a load in tarn_eq matches in every cycle, the rest of tarn_eq
# holds the same state in both designs and drives the same ports.
#
# The exception is the second cycle from zeros, after a reset edge that only
# the mutant's engine takes. p_out and taps_out then differ, but they load only
# the SRAMs' write-data registers, on the falling edges of the store gate. The
# control run proves no SRAM access in that cycle, and a store enable equal to
# the engine's, which passes the edge at its end, so the falling edge of the
# third cycle reloads the registers.
#
# The runs share one model, and each assumes what the one before it proves.
# "early", "closed" and "acc" are bad inputs, and each must fail.
set -euo pipefail

build=$1
mode=${2:-ports}
project=$(cd "$(dirname "$0")/.." && pwd)
case $mode in
  ports|early|closed|acc) ;;
  *) echo "mutant_top_port_gate: ports, early, closed or acc" >&2; exit 1 ;;
esac
rm -rf "$build"
mkdir -p "$build/src"
export TMPDIR=/tmp

python3 "$project/scripts/mutant_top_port_gate.py" "$project" "$build/src" "$mode"

# loads in tarn_eq
# After the purge an output without a load is gone with its flop. Each query
# is paired with one that must find something, so a renamed net cannot pass.
cat > "$build/loads.ys" <<YS
read_slang --ignore-assertions --top tarn_eq $(ls "$project"/rtl/*.sv | tr '\n' ' ') $project/tests/formal/lane_kit_cells.v
hierarchy -top tarn_eq
proc
flatten
opt_clean -purge

select -assert-any w:engine_taps_next
select -assert-none w:engine_ready w:u_rls.ready

select -assert-any w:engine_taps_next %co1 w:engine_taps_next %d
select -assert-none w:engine_taps_next %co1 w:engine_taps_next %d a:src=*tarn_broadcast.sv* %d

select -assert-count 11 w:engine_p w:engine_taps %u %co1 w:engine_p w:engine_taps %u %d
select -assert-none w:engine_p w:engine_taps %u %co1 w:engine_p w:engine_taps %u %d c:*.engine_fall %d
select -set store c:*.engine_fall
select -assert-count 11 @store %co2 @store %d c:* %i t:fakeram_256x128 %i
select -assert-none @store %co2 @store %d c:* %i t:fakeram_256x128 %d

# the write-data registers take the falling edges of the store gate alone
select -assert-count 11 @store r:CLK_POLARITY=0 %i
select -assert-count 1 @store %ci1:+[CLK] w:* %i
select -assert-count 1 @store %ci1:+[CLK] w:store_clk %i
select -assert-count 1 @store %ci1:+[CLK] %ci2 w:u_store_gate.u_icg.open %i
select -assert-none @store %ci1:+[CLK] %co1 c:* %i @store %d

# the region feeds the controller directly through the clamp flag alone, and
# otherwise only through the srams
select -set region a:src=*tarn_rls* a:src=*tarn_broadcast* %u
select -assert-count 1 @region %co1 a:src=*tarn_ctrl* %ci1 %i
select -assert-count 1 @region %co1 a:src=*tarn_ctrl* %ci1 %i w:engine_clamped %i
select -assert-count 1 w:engine_clamped %co1 w:engine_clamped %d a:src=*tarn_rls* %d
select -assert-count 1 w:engine_clamped %co1 w:engine_clamped %d a:src=*tarn_rls* %d a:src=*tarn_ctrl* %i
cutpoint w:engine_clamped
select -assert-none @region %co1 a:src=*tarn_ctrl* %ci1 %i
select -assert-any a:src=*tarn_rls* a:src=*tarn_broadcast* %u %co* a:src=*tarn_ctrl* %i
select -assert-none a:src=*tarn_rls* a:src=*tarn_broadcast* %u %co*:-fakeram_256x128[rd_out] a:src=*tarn_ctrl* %i
YS
timeout 180 yosys -q -l "$build/loads.log" "$build/loads.ys" > /dev/null 2>&1 \
  || { echo "mutant_top_port_gate: a load check failed, see $build/loads.log"; exit 1; }

files="tarn_rls_mult.sv tarn_rls_mac.sv tarn_rls_recip.sv tarn_rls.sv tarn_rls_mult_gated.sv tarn_rls_mac_gated.sv
  tarn_rls_recip_gated.sv tarn_rls_gated.sv tarn_broadcast.sv tarn_broadcast_gated.sv tarn_ctrl_desc.sv tarn_ctrl.sv"

# Undriven nets and X become free before prep can fold them, and each copy
# has its own, which covers every value the simulator could take for them.
# The checks ask that the products stay free and feed the accumulators.
sby_file() {
  local name=$1 mode=$2 depth=$3 engine=$4
  cat > "$build/$name.sby" <<SBY
[options]
mode $mode
depth $depth

[engines]
$engine

[script]
read_slang --top port_gate_$name $(echo $files) port_gate_$name.sv
setundef -undriven -anyseq
prep -top port_gate_$name
flatten
memory_map
setundef -zero -init
opt -full
select -assert-count 16 w:*.u_mult_*.product %ci* t:\$anyseq %i
select -assert-count 16 w:*.u_mac.acc_re w:*.u_mac.acc_im %u %ci1 %ci1:+[D] %ci*:-\$dff,\$dffe t:\$anyseq %i w:*.u_mult_*.product %ci* t:\$anyseq %i %u
techmap
setundef -anyseq
opt -full

[files]
$(for file in $files port_gate_$name.sv; do echo "src/$file"; done)
SBY
}

# gate and controller lemmas, then the update's schedule, then the two copies
sby_file control prove 1 "abc pdr"
sby_file schedule prove 1 "smtbmc yices"
sby_file pair prove 1 "smtbmc yices"
proofs="control schedule pair"
case $mode in
  early) sby_file pair bmc 3 "smtbmc yices" ; proofs=pair ;;
  closed) proofs=control ;;
  acc) sby_file schedule bmc 40 "abc bmc3" ; proofs=schedule ;;
esac

# The pair proof takes about 300 s alone and up to 600 s beside CI's other
# proofs on the same cores (592 s in one passing run, a time-out at 600 s in
# another), so each run has 1,200 s, as the back region's proof has. A
# time-out still leaves the proof undecided, and the script fails.
cd "$build"
for proof in $proofs; do
  ( start=$(date +%s)
    timeout 1200 sby -f $proof.sby > $proof.out 2>&1 || true
    echo "$(( $(date +%s) - start ))" > $proof.seconds ) &
done
wait
status=0
for proof in $proofs; do
  echo "$proof: $(grep -v undriven $proof.out | tail -n 1 | sed 's/^SBY *[0-9:]* //'), $(cat $proof.seconds) s"
  grep -q "DONE (PASS" $proof.out || status=1
done
[ $status = 0 ] || { echo "mutant_top_port_gate: no proof ($mode)"; exit 1; }
echo "mutant_top_port_gate: every output of the engine region with a load matches the RTL's in every cycle, p_out and taps_out from the third, with no SRAM access in the second"

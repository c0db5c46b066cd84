#!/bin/bash
# usage: mutant_top_sram_gate.sh BUILD_DIR [on_time|late]
# Proves on tarn_ctrl that the sram gate, as the RTL drives it, passes the
# edge of every sram access and every capture, and that every capture
# follows a read access in the cycle before. "late" delays the modeled
# enable by one more edge and must fail.
set -euo pipefail

build=$1
when=${2:-on_time}
project=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$build"
mkdir -p "$build/src"

case $when in
  on_time) enable="gate_q" ;;
  late) enable="gate_late" ;;
  *) echo "mutant_top_sram_gate: on_time or late" >&2; exit 1 ;;
esac

cat > "$build/src/mutant_top_sram_gate_formal.sv" <<SV
module mutant_top_sram_gate_formal (
  input wire             clk,
  input wire             rst_n,
  input wire             smp_valid,
  input wire             smp_burst_start,
  input wire             smp_burst_end,
  input wire             port_end,
  input wire             desc_empty,
  input wire  [55:0]     desc_data,
  input wire             config_empty,
  input wire  [25:0]     config_data,
  input wire             align_empty,
  input wire  [31:0]     align_data,
  input wire             report_ready,
  input wire             report_full,
  input wire  [15:0]     read_count,
  input wire  [8*84-1:0] win_data,
  input wire  [8*48-1:0] lane_error,
  input wire             engine_clamped
);

  wire sram_gate_next;
  wire sram_access;
  wire sram_write;
  wire context_capture;

  tarn_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .smp_valid          (smp_valid),
    .smp_burst_start    (smp_burst_start),
    .smp_burst_end      (smp_burst_end),
    .port_end           (port_end),
    .word_in_burst      (),
    .word_first         (),
    .word_last          (),
    .word_preamble      (),
    .lane_gate_next     (),
    .engine_gate_next   (),
    .sram_gate_next     (sram_gate_next),
    .desc_empty         (desc_empty),
    .desc_data          (desc_data),
    .desc_read          (),
    .config_empty       (config_empty),
    .config_data        (config_data),
    .config_read        (),
    .align_empty        (align_empty),
    .align_data         (align_data),
    .align_read         (),
    .report_ready       (report_ready),
    .report_full        (report_full),
    .report_write       (),
    .report_data        (),
    .sram_access        (sram_access),
    .sram_write         (sram_write),
    .sram_address       (),
    .store_count        (),
    .context_capture    (context_capture),
    .context_use_stored (),
    .read_count         (read_count),
    .delta              (),
    .win_data           (win_data),
    .lane_error         (lane_error),
    .engine_load        (),
    .engine_capture     (),
    .engine_window      (),
    .engine_error_valid (),
    .engine_error       (),
    .engine_commit      (),
    .engine_abort       (),
    .engine_clamped     (engine_clamped),
    .lambda             (),
    .lambda_inv         ()
  );

  // The top's sram_enable flop, without hold_open, which only adds edges
  // during and after a reset. The gate passes the edge that ends a cycle in
  // which the flop is set.
  logic gate_q;
  logic gate_late;
  logic access_q;
  logic write_q;
  logic reset_taken = 1'b0;

  always_ff @(posedge clk) begin
    gate_q <= sram_gate_next;
    gate_late <= gate_q;
    access_q <= sram_access;
    write_q <= sram_write;
    reset_taken <= reset_taken | ~rst_n;
  end

  always_comb begin
    if (reset_taken && rst_n) begin
      if (sram_access || context_capture) begin
        assert ($enable);
      end
      if (context_capture) begin
        assert (access_q && !write_q);
      end
    end
  end

endmodule
SV
cp "$project/rtl/tarn_ctrl.sv" "$project/rtl/tarn_ctrl_desc.sv" "$build/src/"

cat > "$build/sram_gate.sby" <<'SBY'
[options]
mode prove
depth 16

[engines]
smtbmc z3

[script]
read_slang --top mutant_top_sram_gate_formal tarn_ctrl_desc.sv tarn_ctrl.sv mutant_top_sram_gate_formal.sv
prep -top mutant_top_sram_gate_formal
flatten
opt -full

[files]
src/tarn_ctrl_desc.sv
src/tarn_ctrl.sv
src/mutant_top_sram_gate_formal.sv
SBY

cd "$build"
TMPDIR=/tmp timeout 300 sby -f sram_gate.sby > sby.out 2>&1 || true
tail -n 3 sby.out
grep -q "DONE (PASS" sby.out || { echo "mutant_top_sram_gate: no proof ($when)"; exit 1; }
echo "mutant_top_sram_gate: the sram gate passes every access and capture edge, and every capture follows a read"

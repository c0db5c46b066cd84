[tasks]
proof prove spec_reset
short prove
reach spec_reset

[options]
prove: mode prove
reach: mode cover
reach: depth 100
multiclock on
timeout 300
prove: aigsmt z3
short: expect fail

[engines]
prove: abc pdr
reach: smtbmc z3

[script]
read_slang --top tarn_eq --ignore-assertions tarn_async_fifo.sv tarn_axis_rx.sv tarn_axis_tx.sv tarn_back.sv tarn_broadcast.sv tarn_clock_gate.sv tarn_clock_mux.sv tarn_context.sv tarn_ctrl.sv tarn_ctrl_desc.sv tarn_eq.sv tarn_front.sv tarn_lane.sv tarn_reset_sync.sv tarn_rls.sv tarn_rls_mac.sv tarn_rls_mult.sv tarn_rls_recip.sv tarn_sram.sv tarn_sync.sv lane_kit_cells.v
hierarchy -top tarn_eq
# the SRAM macros have no model here, and their outputs become free inputs
cutpoint -blackbox
rename tarn_eq tarn_eq_gold
design -stash gold

read_slang --top tarn_eq --ignore-assertions tarn_async_fifo.sv tarn_axis_rx.sv tarn_axis_tx.sv tarn_back.sv tarn_broadcast.sv tarn_clock_gate.sv tarn_clock_mux.sv tarn_context.sv tarn_ctrl.sv tarn_ctrl_desc.sv tarn_eq.sv tarn_front.sv mutant_tarn_lane.sv tarn_reset_sync.sv tarn_rls.sv tarn_rls_mac.sv tarn_rls_mult.sv tarn_rls_recip.sv tarn_sram.sv tarn_sync.sv lane_kit_cells.v
hierarchy -top tarn_eq
cutpoint -blackbox
rename tarn_eq tarn_eq_mutant
design -copy-from gold -as tarn_eq_gold tarn_eq_gold

read_verilog -formal -sv lane_start_miter.sv

# A step is half a dsp_clk period, so 32 steps are the minimum reset of 16
# cycles and 4 steps a reset of two cycles.
spec_reset: chparam -set MIN_LOW_STEPS 32 lane_start_miter
short: chparam -set MIN_LOW_STEPS 4 lane_start_miter
prep -top lane_start_miter
flatten
opt_clean

[files]
rtl/tarn_async_fifo.sv
rtl/tarn_axis_rx.sv
rtl/tarn_axis_tx.sv
rtl/tarn_back.sv
rtl/tarn_broadcast.sv
rtl/tarn_clock_gate.sv
rtl/tarn_clock_mux.sv
rtl/tarn_context.sv
rtl/tarn_ctrl.sv
rtl/tarn_ctrl_desc.sv
rtl/tarn_eq.sv
rtl/tarn_front.sv
rtl/tarn_lane.sv
rtl/tarn_reset_sync.sv
rtl/tarn_rls.sv
rtl/tarn_rls_mac.sv
rtl/tarn_rls_mult.sv
rtl/tarn_rls_recip.sv
rtl/tarn_sram.sv
rtl/tarn_sync.sv
mutant_tarn_lane.sv build/mutant_proofs/mutant_103/tarn_lane.sv
tests/formal/lane_kit_cells.v
tests/formal/lane_start_miter.sv

# Times in ps, capacitances in fF. This is the file that the layout flow and
# synthesis read. scan_en is left free here, so that the shift paths through
# the scan flops are timed on dsp_clk and get their hold repaired. The sign-off
# modes are tarn_lane.func.sdc and tarn_lane.shift.sdc.

# dsp_clk
create_clock -name dsp_clk -period 941 [get_ports dsp_clk]
set_clock_uncertainty -setup 28 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]

# duty cycle of 47.5 to 52.5% at the top's pin costs half-cycle paths 24 ps
set_clock_uncertainty -rise_from [get_clocks dsp_clk] -fall_to [get_clocks dsp_clk] -setup 52
set_clock_uncertainty -rise_from [get_clocks dsp_clk] -fall_to [get_clocks dsp_clk] -hold 32
set_clock_uncertainty -fall_from [get_clocks dsp_clk] -rise_to [get_clocks dsp_clk] -setup 52
set_clock_uncertainty -fall_from [get_clocks dsp_clk] -rise_to [get_clocks dsp_clk] -hold 32

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival at the lane's registers
#
# Every input but tap_load goes straight to a register, and every output
# leaves one. Inside the lane such a path is a register, a buffer and a wire
# across the lane, which fits in 250 ps at the slow corner. The top gets the
# rest of the cycle (600 ps), which covers its lane-facing register in the
# spine and a buffered wire of some 300 um, so that a register in the centre
# band can still reach the far lane. tap_load enables all 384 tap registers
# through a buffer tree inside the lane, so it gives 100 ps of the top's share
# to the lane. The input minimum is the clock-to-output of the top's register
# at the fast corner, and outputs ask nothing of the top's hold.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dsp_clk]

set inputs [get_ports {rst_n win_* tap_data* scan_en scan_in*}]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 20 $inputs
set_input_delay {*}$outside -max 500 [get_ports tap_load]
set_input_delay {*}$outside -min 20 [get_ports tap_load]

set outputs [get_ports {sym_* upd_* scan_out*}]
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs

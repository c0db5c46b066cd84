# Times in ps, capacitances in fF.

# scan_clk, which reaches the lane on its dsp_clk port
create_clock -name scan_clk -period 10000 [get_ports dsp_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Shift holds the scan enables of the flops at 1, not the scan_en port. At the
# top that port is also the test enable of the regional gates, which some
# timers then stop. The lane keeps the same rule.
set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]

# port budgets from the mean clock arrival
#
# The chain ports run to the top's scan pins on the south edge with no register
# between, so the lane's budget is the top's 2 ns and some 500 ps of wire
# across the top. The other ports keep their func budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set_input_delay {*}$outside -max 2500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

set inputs [get_ports {rst_n win_* tap_data* scan_en}]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 20 $inputs
set_input_delay {*}$outside -max 500 [get_ports tap_load]
set_input_delay {*}$outside -min 20 [get_ports tap_load]

set outputs [get_ports {sym_* upd_*}]
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs

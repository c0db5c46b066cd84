# Times in ps, capacitances in fF.

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode: the root multiplexers pass scan_clk to both trees
set_case_analysis 1 [get_ports scan_mode]
# the deselected func clock pins are taken as idle
set_case_analysis 0 [get_ports {dsp_clk mac_clk}]

# on-chip variation, and 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Shift holds the scan enables of the flops at 1, not the scan_en port. That
# port is also the test enable of the ten regional gates, and some timers pass
# no edge through a gate whose test enable is held, which would leave every
# flop behind a gate without scan_clk. Left free, the test enables let
# scan_clk through every gate in any timer; scan-clock-check confirms it.
set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]

# asynchronous resets, bounded on their way to the synchronizers
set_max_delay 941 -ignore_clock_latency -from [get_ports {dsp_rst_n mac_rst_n}]
# asynchronous resets: no hold against scan_clk
set_false_path -hold -from [get_ports {dsp_rst_n mac_rst_n}]

# The func ports and scan_en hold still while the chains shift, so they are
# bounded like the resets, not timed on scan_clk.
set still_inputs [get_ports {smp_* s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready scan_en}]
set still_outputs [get_ports {sym_* s_axis_tready m_axis_tdata* m_axis_tlast m_axis_tvalid}]
# still inputs, bounded to their registers
set_max_delay 941 -ignore_clock_latency -from $still_inputs
# still inputs: no hold against scan_clk
set_false_path -hold -from $still_inputs
# still outputs, bounded from their registers
set_max_delay 941 -ignore_clock_latency -to $still_outputs
# still outputs: no hold against scan_clk
set_false_path -hold -to $still_outputs

# chain budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

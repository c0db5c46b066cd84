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
# port is also the test enable of the thirteen clock gates, and some timers pass
# no edge through a gate whose test enable is held, which would leave every
# flop behind a gate without scan_clk. Left free, the test enables let
# scan_clk through every gate in any timer; scan-clock-check confirms it.
set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]

# The queues' crossings join the mac_clk and dsp_clk trees, which scan_clk runs
# some 400 ps apart in shift mode. Their capturing registers are scan flops
# whose scan enable is held at 1, so their D inputs take no part in the shift
# and have no hold check here. Padding them for hold instead would cost some
# 600 ps at the slow corner and break the crossings' func bound of 941 ps.
# The scan inputs of the same flops shift and keep their hold checks.
set data_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]
foreach queue {u_desc_fifo u_config_fifo u_align_fifo u_report_fifo} {
  # write pointer into the read side's synchronizer: no hold while shifting
  set_false_path -hold -to [get_pins $queue.u_sync_wr_gray.meta*/D]
  # read pointer into the write side's synchronizer: no hold while shifting
  set_false_path -hold -to [get_pins $queue.u_sync_rd_gray.meta*/D]
  # queue words into the read side: no hold while shifting
  set_false_path -hold -from [get_cells $queue.mem*] -to $data_inputs
}

# asynchronous resets, bounded on their way to the synchronizers
set_max_delay 941 -ignore_clock_latency -from [get_ports {dsp_rst_n mac_rst_n}]
# asynchronous resets: no hold against scan_clk
set_false_path -hold -from [get_ports {dsp_rst_n mac_rst_n}]

# The func ports hold still while the chains shift, so they are bounded like
# the resets, not timed on scan_clk.
set still_inputs [get_ports {smp_* s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready}]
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

# scan_en turns between the shift and the capture cycles on scan_clk, so it is
# timed on scan_clk, to the gates' test enables and the lanes' scan_en pins,
# with the same share of the tester's period as the chain inputs.
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Times in ps, capacitances in fF. This is the file that the layout flow and
# synthesis read. scan_en is left free here, unheld, so that the regional gates
# pass the func clocks and the shift paths through the scan flops get their
# hold repaired. The sign-off modes are tarn_eq.func.sdc and
# tarn_eq.shift.sdc.

# dsp_clk
create_clock -name dsp_clk -period 941 [get_ports dsp_clk]
set_clock_uncertainty -setup 28 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]

# duty cycle of 47.5 to 52.5% at the pin costs half-cycle paths 24 ps
set_clock_uncertainty -rise_from [get_clocks dsp_clk] -fall_to [get_clocks dsp_clk] -setup 52
set_clock_uncertainty -rise_from [get_clocks dsp_clk] -fall_to [get_clocks dsp_clk] -hold 32
set_clock_uncertainty -fall_from [get_clocks dsp_clk] -rise_to [get_clocks dsp_clk] -setup 52
set_clock_uncertainty -fall_from [get_clocks dsp_clk] -rise_to [get_clocks dsp_clk] -hold 32

# mac_clk
create_clock -name mac_clk -period 2572 [get_ports mac_clk]
set_clock_uncertainty -setup 77 [get_clocks mac_clk]
set_clock_uncertainty -hold 8 [get_clocks mac_clk]

# func mode: the root multiplexers pass dsp_clk and mac_clk
set_case_analysis 0 [get_ports scan_mode]
# the deselected scan_clk pin is taken as idle
set_case_analysis 0 [get_ports scan_clk]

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

# crossings between dsp_clk and mac_clk
#
# Each queue crosses by its Gray pointers, which enter a two-stage
# synchronizer, and by its words, which the read side takes only once the
# write pointer has crossed. Each such path is bounded to one dsp_clk period
# from the launching register, and has no hold check between the unrelated
# clocks.
set queues {
  u_desc_fifo   mac_clk dsp_clk
  u_config_fifo mac_clk dsp_clk
  u_align_fifo  mac_clk dsp_clk
  u_report_fifo dsp_clk mac_clk
}
foreach {queue write read} $queues {
  # write pointer into the read side's synchronizer
  set_max_delay 941 -ignore_clock_latency -from [get_clocks $write] -to [get_pins $queue.u_sync_wr_gray.meta*/D]
  # write pointer: no hold between unrelated clocks
  set_false_path -hold -from [get_clocks $write] -to [get_pins $queue.u_sync_wr_gray.meta*/D]
  # read pointer back into the write side's synchronizer
  set_max_delay 941 -ignore_clock_latency -from [get_clocks $read] -to [get_pins $queue.u_sync_rd_gray.meta*/D]
  # read pointer: no hold between unrelated clocks
  set_false_path -hold -from [get_clocks $read] -to [get_pins $queue.u_sync_rd_gray.meta*/D]
  # queue words into the read side
  set_max_delay 941 -ignore_clock_latency -from [get_cells $queue.mem*] -to [get_clocks $read]
  # queue words: no hold between unrelated clocks
  set_false_path -hold -from [get_cells $queue.mem*] -to [get_clocks $read]
}

# asynchronous resets, bounded on their way to the synchronizers
set_max_delay 941 -ignore_clock_latency -from [get_ports {dsp_rst_n mac_rst_n}]
# asynchronous resets: no hold against either clock
set_false_path -hold -from [get_ports {dsp_rst_n mac_rst_n}]

# scan_en is static in func mode, but it reaches some 17,000 scan enables and
# the thirteen gates' test enables, so the flow bounds it like the resets, and the
# repairs build it a buffer tree of a few levels. Sign-off's func mode holds it
# low, where the bound would match no path, and the shift mode times it on
# scan_clk.
if { ![info exists signoff_mode] } {
  # static scan enable, bounded like the resets
  set_max_delay 941 -ignore_clock_latency -from [get_ports scan_en]
  # static scan enable: no hold against the func clocks
  set_false_path -hold -from [get_ports scan_en]
}

# The scan ports are static in func mode and carry no clock, so they are
# bounded like the resets. The shift mode times them on scan_clk.
set_max_delay 941 -ignore_clock_latency -from [get_ports scan_in*]
# static scan inputs: no hold against the func clocks
set_false_path -hold -from [get_ports scan_in*]
# static scan outputs, bounded from their last flops
set_max_delay 941 -ignore_clock_latency -to [get_ports scan_out*]
# static scan outputs: no hold against the func clocks
set_false_path -hold -to [get_ports scan_out*]

# port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival dsp_clk]
set mac_outside [at_mean_arrival mac_clk]

# samples and symbols
set_input_delay {*}$dsp_outside -max 425 [get_ports smp_*]
set_input_delay {*}$dsp_outside -min 60 [get_ports smp_*]
set_output_delay {*}$dsp_outside -max 380 [get_ports sym_*]
set_output_delay {*}$dsp_outside -min 0 [get_ports sym_*]

# MAC streams
set mac_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready}]
set mac_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$mac_outside -max 1290 $mac_inputs
set_input_delay {*}$mac_outside -min 0 $mac_inputs
set_output_delay {*}$mac_outside -max 1160 $mac_outputs
set_output_delay {*}$mac_outside -min 0 $mac_outputs

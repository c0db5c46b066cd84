# Sign-off func mode: the flow's constraints with scan_en held low. The scan
# ports keep their budgets on dsp_clk, so that the heads of the chains stay
# timed endpoints.
source [file join [file dirname [info script]] tarn_lane.sdc]

# scan_en is low in func mode
set_case_analysis 0 [get_ports scan_en]

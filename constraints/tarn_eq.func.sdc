# Sign-off func mode: the flow's constraints with scan_en held low.
set signoff_mode func
source [file join [file dirname [info script]] tarn_eq.sdc]

# scan_en is low in func mode, and so is the gates' test enable
set_case_analysis 0 [get_ports scan_en]

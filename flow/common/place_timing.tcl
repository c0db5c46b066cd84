# Setup and hold at the slow corner of a placed database, with placement
# parasitics, the SDC's uncertainty and derates, and ideal clocks.

source [file join [file dirname [info script]] asap7_libs.tcl]
foreach lib [asap7_libs SS $::env(LIB_VT)] {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT)
report_tns -max > $out
report_wns -max >> $out
report_worst_slack -max >> $out
report_worst_slack -min >> $out
report_checks -path_delay max -group_path_count 10 -format end >> $out
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $out

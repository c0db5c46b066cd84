set design [lindex $argv 0]
set sdc [lindex $argv 1]
set out [lindex $argv 2]
set sources [lrange $argv 3 end]
file mkdir $out

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set vts [setting SYNTH_VT "LVT RVT"]
set_thread_count [setting SYNTH_THREADS 4]

# slow corner libraries, macros last
foreach vt $vts {
  set tag [string map {VT ""} $vt]
  foreach group {SIMPLE AO OA} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach macro [setting SYNTH_MACROS ""] {
  read_liberty $platform/lib/NLDM/$macro.lib
  read_lef $platform/lef/$macro.lef
}

# DFFHQx4 and DFFLQx4 are barred because they have no scan twin, and the
# layout swaps each of the other flops for its SDFH or SDFL twin. DFFASRHQNx1 stays free: it is
# the only flop with a clear, which the reset synchronizers need, and it
# stays out of the chains. Scan flops come only from the layout. The tiny xp
# cells are barred as in the layout's repair.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF*
  DFFHQx4_* DFFLQx4_*
}

# register names and polarities as in the RTL, for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module [setting SYNTH_BLACKBOX ""] {
  read_rtl -blackbox $module
}
foreach module [setting SYNTH_KEEP ""] {
  set_keep_hierarchy $module
}
read_rtl -top $design {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$design.v

# cell counts by kind and threshold
set counts [dict create cells 0 registers 0 buffers 0 LVT 0 RVT 0 SLVT 0 other 0]
set usage [open $out/cells.txt]
while {[gets $usage line] >= 0} {
  if {![regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)$} $line -> count cell]} continue
  if {$cell eq "cells"} continue
  dict incr counts cells $count
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} { dict incr counts registers $count }
  if {[regexp {^(BUF|INV)} $cell]} { dict incr counts buffers $count }
  switch -glob -- $cell {
    *_ASAP7_75t_L { dict incr counts LVT $count }
    *_ASAP7_75t_R { dict incr counts RVT $count }
    *_ASAP7_75t_SL { dict incr counts SLVT $count }
    default { dict incr counts other $count }
  }
}
close $usage
set report [open $out/counts.txt w]
dict for {name count} $counts {
  puts $report [format "%-10s %8d" $name $count]
}
puts $report [format "%-10s %8.1f %%" slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
close $report

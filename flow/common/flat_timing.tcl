source [file join [file dirname [info script]] asap7_libs.tcl]

set started [clock milliseconds]
proc seconds {} {
  return [format %.1f [expr { ([clock milliseconds] - $::started) / 1000.0 }]]
}
set figures [open $::env(FIGURES) w]
proc figure { args } {
  puts $::figures [join $args " "]
  flush $::figures
}
figure corner $::env(CORNER)
figure check $::env(CHECK)
figure sdc $::env(SDC)

foreach lib [concat [asap7_libs $::env(CORNER) $::env(LIB_VT)] $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# every leaf cell has a Liberty cell, and every lane instance is the lane's netlist
set leaves 0
set unresolved {}
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell is_hierarchical] } {
    continue
  }
  incr leaves
  if { [get_property $cell liberty_cell] eq "NULL" || [get_property $cell liberty_cell] eq "" } {
    dict lappend unresolved [get_property $cell ref_name] [get_full_name $cell]
  }
}
figure leaf_cells $leaves
if { [dict size $unresolved] > 0 } {
  set text {}
  dict for {ref cells} $unresolved {
    lappend text "$ref ([llength $cells], first [lindex $cells 0])"
  }
  error "flat timing: cells without a Liberty or Verilog model: [join $text {, }]"
}
foreach inst $::env(LANE_ALL) {
  set cell [get_cells -quiet $inst]
  if { $cell eq "" || ![get_property $cell is_hierarchical]
       || [get_property $cell ref_name] ne $::env(LANE_MODULE) } {
    error "flat timing: $inst is not a linked instance of $::env(LANE_MODULE)"
  }
}
set lanes 0
foreach cell [get_cells -hierarchical * -filter "ref_name == $::env(LANE_MODULE)"] {
  if { [get_full_name $cell] ni $::env(LANE_ALL) } {
    error "flat timing: [get_full_name $cell] is a lane that LANE_ALL leaves out"
  }
  incr lanes
}
figure lanes $lanes
figure linked [seconds]

read_spef $::env(TOP_SPEF)
foreach inst $::env(LANE_INSTS) {
  read_spef -path $inst $::env(LANE_SPEF)
}
figure lane_spef_paths [llength $::env(LANE_INSTS)]

# Drivers without wires. A driver pin on no net, or on a net with nothing
# else on it, has no wire to annotate (the unused outputs of full adders);
# every other one is counted as missing.
proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set missing {}
set floating 0
set partial 0
set reported 0
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if { [regexp {^Found (\d+) unannotated drivers} $line -> n] } {
    set section none
    set reported $n
    continue
  }
  if { [regexp {^Found (\d+) partially unannotated drivers} $line -> n] } {
    set section partial
    set partial $n
    continue
  }
  if { $line eq "" || $section eq "" } {
    continue
  }
  if { $section eq "partial" } {
    lappend missing "$line (partly)"
    continue
  }
  set pin [get_pins -quiet [escaped $line]]
  set net [expr { $pin eq "" ? "" : [get_nets -quiet -of_objects $pin] }]
  if { $pin ne "" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] <= 1) } {
    incr floating
  } else {
    lappend missing $line
  }
}
figure unannotated_drivers $reported
figure unannotated_floating $floating
figure partially_annotated $partial
figure unannotated_loaded [llength $missing]
foreach pin [lrange $missing 0 19] {
  figure unannotated_pin $pin
}
figure annotated [seconds]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set check $::env(CHECK)
proc slack_text { value } {
  if { $value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e20 } {
    return none
  }
  return [format %.2f $value]
}
figure wns [slack_text [worst_slack -$check]]
figure tns [slack_text [total_negative_slack -$check]]
figure failing_endpoints [sta::endpoint_violation_count $check]
figure timed [seconds]

# the worst five endpoints
set ends {}
foreach end [find_timing_paths -path_delay $check -group_path_count 5 -endpoint_path_count 1] {
  lappend ends [list [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
foreach end [lrange [lsort -real -index 0 $ends] 0 4] {
  lassign $end slack from to
  figure path [slack_text $slack] $from $to
}

# The worst path among those found, as 'slack from to', or 'none'.
proc worst_of { args } {
  set best {}
  foreach end [find_timing_paths -path_delay $::check -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if { $best eq {} || $slack < [lindex $best 0] } {
      set best [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  if { $best eq {} } {
    return none
  }
  lassign $best slack from to
  return "[slack_text $slack] $from $to"
}

# registers and boundary pins of the lanes
set lane_regs {}
set all_regs [all_registers]
foreach inst $::env(LANE_ALL) {
  set regs($inst) {}
}
foreach reg $all_regs {
  set name [get_full_name $reg]
  set slash [string first / $name]
  if { $slash > 0 } {
    set inst [string range $name 0 $slash-1]
    if { [info exists regs($inst)] } {
      lappend regs($inst) $reg
      lappend lane_regs $reg
    }
  }
}
set boundary {}
foreach inst $::env(LANE_ALL) {
  set boundary [concat $boundary [get_pins $inst/*]]
}
figure lane_registers [llength $lane_regs]
figure lane_boundary_pins [llength $boundary]

# paths that start or end in a lane
set from_lane [worst_of -from $lane_regs]
set to_lane [worst_of -to $lane_regs]
if { $from_lane eq "none" || ($to_lane ne "none" && [lindex $to_lane 0] < [lindex $from_lane 0]) } {
  set from_lane $to_lane
}
figure lane_worst $from_lane
# paths through a lane's pins: into, out of, or from lane to lane
figure crossing_worst [worst_of -through $boundary]
# paths from a lane's registers to the same lane's registers
set inside none
foreach inst $::env(LANE_ALL) {
  if { [llength $regs($inst)] == 0 } {
    continue
  }
  set worst [worst_of -from $regs($inst) -to $regs($inst)]
  if { $worst ne "none" && ($inside eq "none" || [lindex $worst 0] < [lindex $inside 0]) } {
    set inside $worst
  }
}
figure inside_worst $inside
figure classes [seconds]

# the paths in full
set detail $::env(DETAIL)
set out [open $detail w]
puts $out "flat timing at $::env(CORNER), [file tail $::env(SDC)], [expr { $check eq "max" ? "setup" : "hold" }]"
close $out
report_checks -path_delay $check -format end -group_path_count 5 >> $detail
report_checks -path_delay $check -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $detail
report_checks -path_delay $check -through $boundary -fields {slew cap} -digits 1 >> $detail
report_checks -path_delay $check -from $lane_regs -digits 1 >> $detail
report_checks -path_delay $check -to $lane_regs -digits 1 >> $detail

# Clock insertion at the lanes' register clock pins: first as timed, with the
# constraints' derates (early rise for the min, late rise for the max), then
# nominal, without derates.
set lane_clock_pins {}
foreach inst $::env(LANE_ALL) {
  set pins($inst) {}
}
# spare flops have their clock pins tied, and are counted apart
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set slash [string first / $name]
  if { $slash > 0 && [info exists pins([string range $name 0 $slash-1])] } {
    if { [slack_text [get_property $pin arrival_max_rise]] eq "none" } {
      incr unclocked
      continue
    }
    lappend pins([string range $name 0 $slash-1]) $pin
    lappend lane_clock_pins $pin
  }
}
figure lane_unclocked_pins $unclocked
proc arrival_span { pins early late } {
  set low ""
  set high ""
  foreach pin $pins {
    set a [get_property $pin $early]
    set b [get_property $pin $late]
    if { [slack_text $a] eq "none" || [slack_text $b] eq "none" } {
      continue
    }
    if { $low eq "" || $a < $low } { set low $a }
    if { $high eq "" || $b > $high } { set high $b }
  }
  if { $low eq "" } {
    return "none none"
  }
  return [format "%.2f %.2f" $low $high]
}
figure lane_clock_pins [llength $lane_clock_pins]
figure insertion_derated [arrival_span $lane_clock_pins arrival_min_rise arrival_max_rise]
unset_timing_derate
figure insertion_nominal [arrival_span $lane_clock_pins arrival_min_rise arrival_max_rise]
foreach inst $::env(LANE_ALL) {
  figure insertion_nominal_lane $inst [arrival_span $pins($inst) arrival_min_rise arrival_max_rise]
}

# every lane register's nominal clock arrival, for the trunk report
if { [info exists ::env(LANE_ARRIVALS)] && $::env(LANE_ARRIVALS) ne "" } {
  set out [open $::env(LANE_ARRIVALS) w]
  puts $out "kind,name,master,region,rise,fall,slew"
  foreach inst $::env(LANE_ALL) {
    foreach pin $pins($inst) {
      set rise [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      set cell [get_cells -of_objects $pin]
      puts $out [format "sink,%s,%s,%s,%s,%s," [get_full_name $pin] [get_property $cell ref_name] $inst \
        [slack_text $rise] [slack_text $fall]]
    }
  }
  close $out
}
figure seconds [seconds]
figure done
close $figures
puts "flat timing: $::env(CORNER) [file tail $::env(SDC)] done in [seconds] s"

# Fails where a register, macro or clock gate has a clock pin that scan_clk
# does not reach under the shift-mode constraints.

source [file join [file dirname [info script]] .. .. flow common asap7_libs.tcl]
foreach lib [asap7_libs SS $::env(LIB_VT)] {
  read_liberty $lib
}
if {[info exists ::env(MACRO_LIBS)]} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ODB)
read_sdc $::env(SDC)

set clock_name scan_clk
if {[get_clocks -quiet $clock_name] eq ""} {
  puts "FAIL  no clock $clock_name in [file tail $::env(SDC)]"
  exit 1
}

# register clock pins, and the clock inputs of the gates
set pins [all_registers -clock_pins]
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set pins [concat $pins [get_pins -of_objects $gates -filter "is_clock == 1"]]
}

# A spare flop's clock pin lies on its cluster's tie net until a fix joins it
# to a leaf, so such pins are counted apart, and a spare flop on any other
# net must be reached like every register.
set missing {}
set masters {}
set tied 0
foreach pin $pins {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [regexp {^spare_.*_lo$} [get_full_name $net]]} {
    incr tied
    continue
  }
  set reached 0
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $clock_name} { set reached 1 }
  }
  if {!$reached} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    lappend missing "[get_full_name $pin] ($master)"
    dict incr masters $master
  }
}

set total [expr {[llength $pins] - $tied}]
if {[llength $missing] == 0} {
  puts "pass  $clock_name reaches all $total clock pins ([llength $gates] of them on clock gates), $tied spare flops' tied pins apart"
  exit 0
}
puts "FAIL  $clock_name misses [llength $missing] of $total clock pins"
dict for {master count} $masters {
  puts [format "        %-24s %d" $master $count]
}
foreach line [lrange $missing 0 19] {
  puts "        $line"
}
if {[llength $missing] > 20} {
  puts "        ... and [expr {[llength $missing] - 20}] more"
}
exit 1

source [file join [file dirname [info script]] asap7_libs.tcl]
foreach lib [asap7_libs SS $::env(LIB_VT)] {
  read_liberty $lib
}
read_db $::env(ODB)

# Global placement leaves cells off the sites, so legality is judged only
# with STAGE=detailed.
set stage global
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} { set stage $::env(STAGE) }
set power_net VDD
set ground_net VSS

set checks 0
set failed {}

proc verdict {name ok figure {details {}}} {
  incr ::checks
  if {$ok} {
    puts [format "pass  %-24s %s" $name $figure]
    return
  }
  lappend ::failed $name
  puts [format "FAIL  %-24s %s" $name $figure]
  foreach line [lrange $details 0 9] {
    puts "        [string trim $line]"
  }
  if {[llength $details] > 10} {
    puts "        ... and [expr {[llength $details] - 10}] more"
  }
}

# constraints
#
# read_sdc only warns where a command names nothing, so the log of the read
# is caught and every warning or error in it counts as a fault.
utl::redirectStringBegin
set broken [catch {read_sdc $::env(SDC)} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $log]
if {$broken} { lappend faults "read stopped: $message" }
verdict "sdc read" [expr {[llength $faults] == 0}] \
  "[llength $faults] warnings or errors in [file tail $::env(SDC)]" $faults

foreach check {unconstrained_endpoints no_clock no_input_delay no_output_delay multiple_clock loops generated_clocks} {
  set clean [with_output_to_variable text {check_setup -verbose -$check}]
  set lines [split [string trim $text] "\n"]
  set count 0
  if {[regexp {There (?:are|is) (\d+)} $text -> found]} { set count $found }
  if {!$clean && $count == 0} { set count [llength $lines] }
  verdict [string map {_ " "} $check] $clean "$count found" [lrange $lines 1 end]
}

# placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set unplaced {}
set outside {}
set macros {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [format "%s (%s) at %.3f %.3f to %.3f %.3f" $name [[$inst getMaster] getName] \
      [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
      [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
  }
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set count [llength [$block getInsts]]
verdict "placed" [expr {[llength $unplaced] == 0}] "[llength $unplaced] of $count unplaced" $unplaced
verdict "inside core" [expr {[llength $outside] == 0}] "[llength $outside] of $count outside the core" $outside

# Macros must be placed, upright or flipped, and clear of one another.
set faults {}
foreach macro $macros {
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    lappend faults "[$macro getName] is [$macro getPlacementStatus]"
  }
  if {[$macro getOrient] ni {R0 R180 MX MY}} {
    lappend faults "[$macro getName] turned [$macro getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set one [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax]
        && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
verdict "macros" [expr {[llength $faults] == 0}] "[llength $faults] faults in [llength $macros] macros" $faults

if {$stage eq "detailed"} {
  utl::redirectStringBegin
  set broken [catch {check_placement -verbose} message]
  set log [utl::redirectStringEnd]
  set faults [regexp -all -inline -line {^\[WARNING DPL[^\n]*} $log]
  if {$broken && [llength $faults] == 0} { lappend faults $message }
  verdict "legal placement" [expr {!$broken}] "[llength $faults] kinds of fault" $faults
}

# supplies
set faults {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER { set want $power_net }
      GROUND { set want $ground_net }
      default { continue }
    }
    incr pins
    set net [$iterm getNet]
    set have [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {$have ne $want} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on $have, not $want"
    }
  }
}
verdict "supply pins" [expr {[llength $faults] == 0}] "[llength $faults] of $pins not on $power_net or $ground_net" $faults

if {[llength $failed] > 0} {
  puts "check_stage: [llength $failed] of $checks checks failed on [file tail $::env(ODB)]: [join $failed {, }]"
  exit 1
}
puts "check_stage: all $checks checks pass on [file tail $::env(ODB)] ($stage placement)"

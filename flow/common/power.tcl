source [file join [file dirname [info script]] asap7_libs.tcl]
set out $::env(OUT)

# libraries of the corner, listed for the report, which reads their supply
# and temperature
set libraries [concat [asap7_libs $::env(CORNER) $::env(LIB_VT)] $::env(MACRO_LIBS)]
set listing [open $out.libraries.txt w]
foreach lib $libraries {
  read_liberty $lib
  puts $listing $lib
}
close $listing
read_db $::env(ODB)

# port drive and loads of func mode
#
# The power tool gives every pin of a defined clock the clock's full rate and
# never the simulated one, which would keep the gated regions switching in
# the idle window. The clocks are therefore deleted, and every clock net
# takes its activity from the simulation like any other net.
read_sdc $::env(SDC)
delete_clock -all
if {$::env(PORT_LOAD) ne ""} {
  set_load $::env(PORT_LOAD) [all_inputs]
  set_load $::env(PORT_LOAD) [all_outputs]
}

# parasitics
#
# A net the file lacks would keep an estimate, so every warning of the read
# counts as a fault.
utl::redirectStringBegin
set broken [catch {read_spef $::env(SPEF)} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $log]
if {$broken} { lappend faults $message }

# A driver pin alone on its net, or on none (an unused adder output), has no
# wire to annotate. Any other driver without parasitics counts as a fault.
set block [ord::get_db_block]
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
foreach line [split $text "\n"] {
  set pin [string trim $line]
  if {[regexp {^Found (\d+) partially unannotated drivers} $pin -> count] && $count > 0} {
    lappend faults "$count drivers with parasitics in part"
  }
  if {$pin eq "" || [string match "Found *" $pin]} { continue }
  set slash [string last / $pin]
  if {$slash < 0} {
    set term [$block findBTerm $pin]
  } else {
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
  }
  if {$term eq "NULL"} {
    lappend faults "no parasitics at $pin, which the database lacks"
    continue
  }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend faults "no parasitics at $pin"
  }
}
if {[llength $faults] > 0} {
  error "power: [llength $faults] faults in the parasitics of [file tail $::env(SPEF)], first [lindex $faults 0]"
}

# activity and power
read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation > $out.annotation.txt
report_power -digits 6 -format json > $out.groups.json

foreach master $::env(MACROS) {
  set cells [get_cells -filter "ref_name == $master"]
  report_power -instances $cells -digits 6 -format json > $out.$master.json
}

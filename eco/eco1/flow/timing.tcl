# Setup and hold of a routed ECO at one corner and mode, on its extracted
# wires: the whole design, and the worst path through each spare that the
# ECO put to use, with the pins that miss hold by more than the margin.
source [file join [file dirname [info script]] .. common asap7_libs.tcl]
foreach lib [concat [asap7_libs $::env(CORNER) $::env(LIB_VT)] $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc slack_text { value } {
  if { $value eq "" || ![string is double -strict $value] || abs($value) > 1e20 } {
    return none
  }
  return [format %.1f $value]
}

set out [open $::env(REPORT) w]
puts $out "corner $::env(CORNER) mode $::env(MODE)"
puts $out "design setup [slack_text [worst_slack -max]] hold [slack_text [worst_slack -min]] ps"

# spares in use: those whose output drives a net
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match spare_* [$inst getName]] || [string match *_tie* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend used [$inst getName]
      break
    }
  }
}
set worst_setup ""
set worst_hold ""
foreach name $used {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set setup [slack_text [get_property [lindex $pins 0] slack_max]]
  set hold [slack_text [get_property [lindex $pins 0] slack_min]]
  puts $out "spare $name setup $setup hold $hold"
  if { $setup ne "none" && ($worst_setup eq "" || $setup < $worst_setup) } { set worst_setup $setup }
  if { $hold ne "none" && ($worst_hold eq "" || $hold < $worst_hold) } { set worst_hold $hold }
}
puts $out "spares in use [llength $used], worst setup through them [expr { $worst_setup eq "" ? "none" : $worst_setup }],\
  worst hold through them [expr { $worst_hold eq "" ? "none" : $worst_hold }] ps"

# endpoints of the ECO's paths that miss the hold margin
set margin $::env(HOLD_MARGIN)
set misses {}
foreach name $used {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach path [find_timing_paths -through $pins -path_delay min -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if { ![dict exists $misses $pin] || $slack < [dict get $misses $pin] } {
      dict set misses $pin $slack
    }
  }
}
dict for {pin slack} $misses {
  puts $out "hold $pin [slack_text $slack]"
}
close $out

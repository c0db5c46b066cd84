# One mode at one corner on the top's final database, the lanes and SRAMs by
# their Liberty, as sign-off times it: slacks, and with CLOCKS set, the
# register that each clock's port budgets count from.

source [file join [file dirname [info script]] .. common asap7_libs.tcl]
foreach lib [concat [asap7_libs $::env(CORNER) $::env(LIB_VT)] $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set figures [open $::env(FIGURES) w]
proc figure { args } {
  puts $::figures [join $args " "]
  flush $::figures
}
proc ps { value } {
  if { $value eq "" || ![string is double -strict $value] || abs($value) > 1e20 } {
    return none
  }
  return [format %.3f $value]
}
figure corner $::env(CORNER)
figure sdc $::env(SDC)

# the hand-off constraints take their latencies by corner, and the sign-off
# ones time the built tree
set ::tarn_eq_corner $::env(CORNER)
set ::clock_tree_built 1
puts "sdc read: begin"
read_sdc $::env(SDC)
puts "sdc read: end"
set_propagated_clock [all_clocks]

# Worst slack of each clock, and the slack of every port path by its endpoint,
# with the clock that times it. Each is taken with the common part of the clock
# paths credited, as sign-off times, and again without: a register that a
# budget counts from shares clock tree with the launching register, which a
# number in its place cannot.
proc record { crpr } {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach check {max min} {
      set worst none
      foreach end [find_timing_paths -path_delay $check -path_group $name -group_path_count 1 -endpoint_path_count 1] {
        set worst [ps [get_property $end slack]]
      }
      figure clock $name $check $crpr $worst
    }
  }
  set ends 100000
  foreach check {max min} {
    foreach {kind side} {input -from output -to} {
      if { $kind eq "input" } {
        set ports [all_inputs]
      } else {
        set ports [all_outputs]
      }
      foreach end [find_timing_paths -path_delay $check $side $ports -group_path_count $ends -endpoint_path_count 1] {
        set clock [get_property $end endpoint_clock]
        figure $kind $check $crpr [ps [get_property $end slack]] \
          [expr { $clock in {"" NULL} ? "none" : [get_name $clock] }] \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
      }
    }
  }
}
record credited
set sta_crpr_enabled 0
record plain
set sta_crpr_enabled 1

# The register each budget counts from, as the constraints' own procedures pick
# it, and its early and late arrival of the rising edge with the derates on.
# The mean is the procedures', over the clock's registers outside the macros.
if { [info exists ::env(CLOCKS)] } {
  foreach clock $::env(CLOCKS) {
    set words [at_mean_arrival $clock]
    set at [lsearch $words -reference_pin]
    if { $at < 0 } {
      error "sdc timing: no reference register for $clock"
    }
    set pin [lindex $words [expr { $at + 1 }]]
    figure reference $clock [get_full_name $pin] [ps [get_property $pin arrival_min_rise]] \
      [ps [get_property $pin arrival_max_rise]] [ps [mean_clock_arrival $clock]]
  }
}
figure done
close $figures

# The top linked flat with its lanes, with the top's and every lane's wires.

source [file join [file dirname [info script]] .. common asap7_libs.tcl]
foreach lib [concat [asap7_libs $::env(CORNER) $::env(LIB_VT)] $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# every leaf has a Liberty cell
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if { ![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL} } {
    dict incr unlinked [get_property $cell ref_name]
  }
}
if { [dict size $unlinked] > 0 } {
  error "flat design: cells without a Liberty model: $unlinked"
}

read_spef $::env(TOP_SPEF)
foreach inst $::env(LANE_INSTS) {
  if { [get_cells -quiet $inst] eq "" } {
    error "flat design: no lane instance $inst"
  }
  read_spef -path $inst $::env(LANE_SPEF)
}

# Partly annotated drivers mean a SPEF that names nets of another netlist.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  error "flat design: no annotation summary"
}
puts "flat design: $bare drivers without wires, $partial partly annotated"
if { $partial > 0 } {
  error "flat design: $partial drivers partly annotated"
}

# the constraints without their driving cells, which the model would count into every arc
set text [open $::env(SDC)]
set sdc [open $::env(WORK_SDC) w]
while { [gets $text line] >= 0 } {
  if { ![string match set_driving_cell* [string trim $line]] } {
    puts $sdc $line
  }
}
close $text
close $sdc
set ::tarn_eq_corner $::env(CORNER)
read_sdc $::env(WORK_SDC)
set_propagated_clock [all_clocks]

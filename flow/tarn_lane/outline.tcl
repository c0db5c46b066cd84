# Writes the lane's die and core areas as a make include, from the cell area
# of the synthesized netlist. Flops count at the area of their scan twins,
# which they become after the floorplan.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> edge rest]} {
    set master [$db findMaster SDF$edge$rest]
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}

foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq $::env(PLACE_SITE)} { set site $candidate }
  }
}
if {![info exists site]} { error "no site $::env(PLACE_SITE)" }
set site_width [expr {[$site getWidth] / double($micron)}]
set row_height [expr {[$site getHeight] / double($micron)}]

# width from the aspect, height in whole row pairs, then width again to keep
# the utilization
set core [expr {$area / $::env(LANE_UTILIZATION)}]
set width [expr {sqrt($core / $::env(LANE_ASPECT))}]
set rows [expr {2 * int(ceil($core / $width / $row_height / 2))}]
set height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core / $height / $site_width))}]
set width [expr {$sites * $site_width}]

set margin $::env(LANE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set out [open $::env(OUTLINE) w]
puts $out [format "# cells %.1f um2, %d rows of %d sites" $area $rows $sites]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
close $out
puts [format "lane outline %.3f x %.3f um, core %.3f x %.3f um, cell area %.1f um2" \
  $die_width $die_height $width $height $area]

# Stitches the scan flops into one chain for each scan_in bit, by location.
# The lane is one clock region. The flops are cut into horizontal bands of
# equal count, one chain each, and a chain runs east along the upper half of
# its band and back west along the lower half, so that both of its ends lie
# near the pin edge on the west. Falling-edge flops come first in a chain,
# because a rising-edge flop in front of one would pass its bit on in the
# same shift.

set block [ord::get_db_block]

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 811 "scan stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The driver of a tied scan output, or of the port buffer in front of it, is a
# tie cell: its net is taken over by the last flop of the chain.
proc take_output {block name last} {
  set net [scan_port_net $block $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set net [$buffer_input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
  }
  if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 812 "scan stitch: $name is not tied off"
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $last
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $last
  }
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set falling [string match SDFL* [[$inst getMaster] getName]]
  lappend flops [list $inst [$box xCenter] [$box yCenter] $falling]
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
if {$chains == 0} { utl::error FLW 813 "scan stitch: no scan_in ports" }

set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -increasing -index 1 [lrange $band $half end]]
  set order [concat $upper $lower]
  set order [concat [lsearch -all -inline -index 3 $order 1] [lsearch -all -inline -index 3 $order 0]]

  set previous [scan_port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  take_output $block "scan_out\[$chain\]" $previous
  if {[llength $order] > 500} {
    utl::warn FLW 815 "scan stitch: chain $chain holds over 500 flops"
  }
  utl::info FLW 814 "scan stitch: chain $chain holds [llength $order] flops"
}

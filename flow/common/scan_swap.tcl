# Swaps every DFFHQN for SDFH and every DFFLQN for SDFL of the same size and
# threshold, keeping the instance name. The scan enables go to the scan_en
# port; the scan inputs stay open until the chains are stitched by location.

set block [ord::get_db_block]
set db [ord::get_db]

set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
  utl::error FLW 801 "scan swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> edge rest]} continue
  set twin [$db findMaster SDF$edge$rest]
  if {$twin eq "NULL"} {
    utl::error FLW 802 "scan swap: no twin for [$master getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $enable
  if {$status ne "NONE"} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  incr swapped
}

utl::info FLW 803 "scan swap: $swapped flops swapped for their scan twins"

# The timer drops every exception that named a swapped flop, since each twin is a new
# instance. Reading the stage's constraints again makes them name the twins.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

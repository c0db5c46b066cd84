# Spare cells for metal-only fixes, placed in clusters over each region of the
# level's logic once the first global placement has spread it. A region earns
# a cluster in every square of SPARE_PITCH that holds at least SPARE_MIN_CELLS
# of its cells, at their centre. Inputs are tied within the cluster and
# outputs left open. The flops' clock pins are tied low as well, so that the
# tree builder sees no sink, and a fix joins them to a leaf net of its clock.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr { round($::env(SPARE_PITCH) * $dbu) }]
set core [$block getCoreArea]

# region of each logic cell, by name
set regions {}
foreach {region patterns} $::env(SPARE_REGIONS) {
  lappend regions $region [split $patterns ,]
}

proc spare_region {name regions} {
  foreach {region patterns} $regions {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        return $region
      }
    }
  }
  return ""
}

# Synthesis names registers but not gates, so a gate takes the region that
# most of its neighbours on small nets have, pass by pass.
set labels {}
set cells_by_name {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
    continue
  }
  set name [$inst getName]
  dict set cells_by_name $name $inst
  set region [spare_region $name $regions]
  if { $region ne "" } {
    dict set labels $name $region
  }
}

set groups {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] < 2 || [llength $iterms] > $::env(SPARE_NET_LIMIT) } {
    continue
  }
  set names {}
  foreach iterm $iterms {
    lappend names [[$iterm getInst] getName]
  }
  lappend groups $names
}

for {set pass 0} {$pass < 20} {incr pass} {
  set votes {}
  foreach names $groups {
    set found {}
    foreach name $names {
      if { [dict exists $labels $name] } {
        lappend found [dict get $labels $name]
      }
    }
    if { [llength $found] == 0 || [llength $found] == [llength $names] } {
      continue
    }
    foreach name $names {
      if { ![dict exists $labels $name] && [dict exists $cells_by_name $name] } {
        foreach region $found {
          set count 1
          if { [dict exists $votes $name $region] } {
            set count [expr { [dict get $votes $name $region] + 1 }]
          }
          dict set votes $name $region $count
        }
      }
    }
  }
  if { [dict size $votes] == 0 } {
    break
  }
  foreach name [lsort [dict keys $votes]] {
    set best ""
    set most 0
    foreach region [lsort [dict keys [dict get $votes $name]]] {
      set count [dict get $votes $name $region]
      if { $count > $most } {
        set best $region
        set most $count
      }
    }
    dict set labels $name $best
  }
}

# one cluster in each square that holds enough logic, at its centre, named
# after the region that has most cells there
set squares {}
set unlabelled 0
dict for {name inst} $cells_by_name {
  set box [$inst getBBox]
  set column [expr { ([$box xCenter] - [$core xMin]) / $pitch }]
  set row [expr { ([$box yCenter] - [$core yMin]) / $pitch }]
  set region other
  if { [dict exists $labels $name] } {
    set region [dict get $labels $name]
  } else {
    incr unlabelled
  }
  dict lappend squares [list $column $row] [list [$box xCenter] [$box yCenter] $region]
}
utl::info FLW 940 "spares: [dict size $labels] cells in regions after $pass passes, $unlabelled in none"

proc centre_of {points} {
  set x 0
  set y 0
  set counts {}
  foreach point $points {
    lassign $point px py region
    set x [expr { $x + $px }]
    set y [expr { $y + $py }]
    dict incr counts $region
  }
  set best ""
  set most 0
  foreach region [lsort [dict keys $counts]] {
    if { [dict get $counts $region] > $most } {
      set best $region
      set most [dict get $counts $region]
    }
  }
  set x [expr { $x / [llength $points] }]
  set y [expr { $y / [llength $points] }]

  # the centre of a square may fall in a macro or a channel, so the cluster
  # stands on the logic cell nearest to it, which lies on free rows
  set nearest ""
  foreach point $points {
    set distance [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
      set site [lrange $point 0 1]
    }
  }
  return [concat $site [list $best]]
}

set sites {}
foreach key [lsort [dict keys $squares]] {
  set points [dict get $squares $key]
  if { [llength $points] >= $::env(SPARE_MIN_CELLS) } {
    lappend sites [centre_of $points]
  }
}

# Cells still beyond the reach of every cluster, such as port buffers and
# repeaters between regions, get clusters of their own, the fullest square
# first.
set reach [expr { round($::env(SPARE_SITE_REACH) * $dbu) }]
proc beyond {points sites reach} {
  set far {}
  foreach point $points {
    lassign $point x y
    set near 0
    foreach site $sites {
      if { abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) <= $reach } {
        set near 1
        break
      }
    }
    if { !$near } {
      lappend far $point
    }
  }
  return $far
}
set far {}
dict for {key points} $squares {
  set far [concat $far [beyond $points $sites $reach]]
}
set added 0
while { [llength $far] > 0 } {
  set groups {}
  foreach point $far {
    lassign $point x y
    dict lappend groups [list [expr { ($x - [$core xMin]) / $pitch }] [expr { ($y - [$core yMin]) / $pitch }]] $point
  }
  set fullest ""
  foreach key [lsort [dict keys $groups]] {
    if { $fullest eq "" || [llength [dict get $groups $key]] > [llength [dict get $groups $fullest]] } {
      set fullest $key
    }
  }
  set site [centre_of [dict get $groups $fullest]]
  lappend sites $site
  incr added
  set far [beyond $far [list $site] $reach]
}
utl::info FLW 944 "spares: [llength $sites] clusters, $added of them for cells beyond [expr { $reach / $dbu }] um"

# the cluster's cells, each kind with its master and count
set kinds {}
foreach {kind master count} $::env(SPARE_KINDS) {
  set cell [$db findMaster $master]
  if { $cell eq "NULL" } {
    utl::error FLW 941 "spares: no master $master"
  }
  lappend kinds $kind $cell $count
}
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]

proc spare_inst {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc tie_net {block inst name} {
  set net [odb::dbNet_create $block $name]
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" } {
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  return $net
}

set clusters 0
set cells 0
set counted {}
foreach site $sites {
  lassign $site x y region
  set index [expr { [dict exists $counted $region] ? [dict get $counted $region] : 0 }]
  dict set counted $region [expr { $index + 1 }]
  set prefix "spare_${region}_$index"

  set low [spare_inst $block $tie_low ${prefix}_tielo $x $y]
  set high [spare_inst $block $tie_high ${prefix}_tiehi $x $y]
  set low_net [tie_net $block $low ${prefix}_lo]
  set high_net [tie_net $block $high ${prefix}_hi]
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr cells 2

  foreach {kind master count} $kinds {
    for {set k 0} {$k < $count} {incr k} {
      set inst [spare_inst $block $master ${prefix}_${kind}_$k $x $y]
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" } {
          continue
        }
        # set and reset are active low
        if { [lsearch -exact {SETN RESETN} [$mterm getName]] >= 0 } {
          [$inst findITerm [$mterm getName]] connect $high_net
        } else {
          [$inst findITerm [$mterm getName]] connect $low_net
        }
      }
      # a held flop stops the tree builder
      if { ![string match flop* $kind] } {
        $inst setDoNotTouch 1
      }
      incr cells
    }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  incr clusters
}

global_connect
foreach {region count} $counted {
  utl::info FLW 942 "spares: $count clusters over $region"
}
utl::info FLW 943 "spares: $clusters clusters, $cells cells"

proc plan_microns { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc plan_snap_up { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

proc plan_snap_down { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

proc plan_instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# which vertical edge of a master holds its signal pins
proc plan_pin_edge { master } {
  set width [$master getWidth]
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$mterm getBBox]
    if { [expr { [$box xMin] + [$box xMax] }] < $width } {
      incr west
    } else {
      incr east
    }
  }
  if { $west >= $east } {
    return west
  }
  return east
}

# orientation that puts the pin edge of a master on the given side
proc plan_orientation { master side } {
  if { [plan_pin_edge $master] eq $side } {
    return R0
  }
  return MY
}

proc plan_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site ne "NULL" } {
      return [list [plan_microns [$site getWidth]] [plan_microns [$site getHeight]]]
    }
  }
  utl::error FLW 902 "No site $::env(PLACE_SITE) is loaded."
}

proc plan_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 901 "No abstract of $name is loaded."
  }
  return $master
}

# outline and macro places, in microns
proc plan_floorplan {} {
  lassign [plan_site] site_width row_height
  set lane [plan_master $::env(LANE_MASTER)]
  set sram [plan_master $::env(SRAM_MASTER)]
  set lane_width [plan_microns [$lane getWidth]]
  set lane_height [plan_microns [$lane getHeight]]
  set sram_width [plan_microns [$sram getWidth]]
  set sram_height [plan_microns [$sram getHeight]]

  set lanes [plan_instances_of $::env(LANE_MASTER)]
  set srams [plan_instances_of $::env(SRAM_MASTER)]
  set lane_rows [expr { ([llength $lanes] + 1) / 2 }]
  set north_srams [expr { ([llength $srams] + 1) / 2 }]
  set sram_columns [expr { ($north_srams + 1) / 2 }]

  # lane stacks
  set row_pitch [plan_snap_up [expr { $lane_height + $::env(LANE_CHANNEL_WIDTH) }] $row_height]
  set stack_height [expr { ($lane_rows - 1) * $row_pitch + $lane_height }]

  # spine: side columns and SRAM pairs about their pin channels
  set pair_width [expr { 2 * $sram_width + $::env(SRAM_CHANNEL_WIDTH) }]
  set pair_pitch [plan_snap_up [expr { $pair_width + $::env(SRAM_PAIR_GAP) }] $site_width]
  set spine_width [expr { 2 * $::env(SPINE_COLUMN_WIDTH) + $sram_columns * $pair_pitch \
    - $::env(SRAM_PAIR_GAP) }]
  set spine_height [expr { 2 * $sram_height + $::env(NORTH_STRIP_HEIGHT) \
    + $::env(SOUTH_STRIP_HEIGHT) + $::env(CENTRE_BAND_MIN_HEIGHT) }]

  # The outline keeps its aspect ratio, so stacks or a spine too tall for it widen the
  # spine. The core starts on the site and row grid.
  set core_left [plan_snap_up $::env(DIE_MARGIN) $site_width]
  set core_bottom [plan_snap_up $::env(DIE_MARGIN) $row_height]
  set core_width [plan_snap_up [expr { 2 * $lane_width + $spine_width }] $site_width]
  set die_width [expr { $core_width + 2 * $core_left }]
  set core_height [plan_snap_down \
    [expr { $die_width / $::env(DIE_ASPECT_RATIO) - 2 * $core_bottom }] $row_height]
  set needed_height [plan_snap_up [expr { max($stack_height, $spine_height) }] $row_height]
  if { $core_height < $needed_height } {
    set core_height $needed_height
    set die_width [expr { ($core_height + 2 * $core_bottom) * $::env(DIE_ASPECT_RATIO) }]
    set core_width [plan_snap_up [expr { $die_width - 2 * $core_left }] $site_width]
    set die_width [expr { $core_width + 2 * $core_left }]
    set spine_width [expr { $core_width - 2 * $lane_width }]
  }
  set die_height [expr { $core_height + 2 * $core_bottom }]
  set core_right [expr { $core_left + $core_width }]
  set core_top [expr { $core_bottom + $core_height }]

  # once the floorplan exists, its core stands
  set block [ord::get_db_block]
  if { [llength [$block getRows]] > 0 } {
    set core [$block getCoreArea]
    set core_left [plan_microns [$core xMin]]
    set core_bottom [plan_microns [$core yMin]]
    set core_right [plan_microns [$core xMax]]
    set core_top [plan_microns [$core yMax]]
    set core_height [expr { $core_top - $core_bottom }]
  }

  set plan [dict create \
    die [list 0 0 $die_width $die_height] \
    core [list $core_left $core_bottom $core_right $core_top] \
    spine [list [expr { $core_left + $lane_width }] [expr { $core_right - $lane_width }]] \
    lane_channel [expr { $row_pitch - $lane_height }] \
    places {}]

  # lanes 0/1, 2/3 ... north to south, west then east, pin edges toward the spine
  set stack_bottom [expr { $core_bottom \
    + [plan_snap_down [expr { ($core_height - $stack_height) / 2 }] $row_height] }]
  set west_orientation [plan_orientation $lane east]
  set east_orientation [plan_orientation $lane west]
  set index 0
  foreach inst $lanes {
    set row [expr { $index / 2 }]
    set y [expr { $stack_bottom + ($lane_rows - 1 - $row) * $row_pitch }]
    if { $index % 2 == 0 } {
      dict lappend plan places [list $inst $core_left $y $west_orientation]
    } else {
      dict lappend plan places [list $inst [expr { $core_right - $lane_width }] $y $east_orientation]
    }
    incr index
  }

  # SRAM pairs face each other across their pin channel; the spare one of the south row
  # stands in the west place of its pair
  set spine_left [lindex [dict get $plan spine] 0]
  set spine_right [lindex [dict get $plan spine] 1]
  set pairs_width [expr { $sram_columns * $pair_pitch - $::env(SRAM_PAIR_GAP) }]
  set pairs_left [plan_snap_down [expr { ($spine_left + $spine_right - $pairs_width) / 2 }] \
    $site_width]
  set north_y [plan_snap_down \
    [expr { $core_top - $::env(NORTH_STRIP_HEIGHT) - $sram_height - $core_bottom }] $row_height]
  set north_y [expr { $core_bottom + $north_y }]
  set south_y [expr { $core_bottom + [plan_snap_up $::env(SOUTH_STRIP_HEIGHT) $row_height] }]
  set west_member [plan_orientation $sram east]
  set east_member [plan_orientation $sram west]
  set index 0
  foreach inst $srams {
    if { $index < $north_srams } {
      set slot $index
      set y $north_y
    } else {
      set slot [expr { $index - $north_srams }]
      set y $south_y
    }
    set x [expr { $pairs_left + ($slot / 2) * $pair_pitch }]
    if { $slot % 2 == 0 } {
      dict lappend plan places [list $inst $x $y $west_member]
    } else {
      set x [plan_snap_down [expr { $x + $pair_width }] $site_width]
      set x [expr { $x - $sram_width }]
      dict lappend plan places [list $inst $x $y $east_member]
    }
    incr index
  }
  return $plan
}

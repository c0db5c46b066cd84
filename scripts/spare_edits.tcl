# Bad or used copies of a database for the spare checks' self-tests.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "spare edits: no instance $name"
  }
  return $inst
}

# every dont_touch mark lifted, for scripts that would stop on one
if { [info exists ::env(RELEASE)] && $::env(RELEASE) } {
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
}

# removed spares
foreach name [expr { [info exists ::env(REMOVE)] ? $::env(REMOVE) : {} }] {
  set inst [spare $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
}

# a whole cluster moved by dx dy um
if { [info exists ::env(SHIFT)] && $::env(SHIFT) ne "" } {
  lassign $::env(SHIFT) cluster dx dy
  set moved 0
  foreach inst [$block getInsts] {
    if { [string match ${cluster}_* [$inst getName]] } {
      set location [$inst getLocation]
      $inst setLocation [expr { [lindex $location 0] + round($dx * $dbu) }] \
        [expr { [lindex $location 1] + round($dy * $dbu) }]
      incr moved
    }
  }
  if { $moved == 0 } {
    error "spare edits: no cluster $cluster"
  }
}

# Pins taken into use, each moved onto a net of its own, as a fix would. The
# dont_touch marks are lifted first here and above, since the database
# refuses the change otherwise.
foreach term [expr { [info exists ::env(USE)] ? $::env(USE) : {} }] {
  lassign [split $term /] name pin
  set inst [spare $name]
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "spare edits: no pin $term"
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect [odb::dbNet_create $block "eco_${name}_$pin"]
}

write_db $::env(OUT_ODB)

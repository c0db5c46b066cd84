source [file join [file dirname [info script]] asap7_libs.tcl]

foreach lib [concat [asap7_libs $::env(CORNER) $::env(LIB_VT)] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB)

# clocks deleted, as in the power sessions, so that clock nets take their
# simulated activity
read_sdc $::env(SDC)
delete_clock -all
read_spef $::env(SPEF)
read_saif -scope $::env(SCOPE) $::env(SAIF)

set block [ord::get_db_block]
set corner [sta::cmd_corner]

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Every net of a clock tree is named by walking from the roots through
# buffers, inverters and gates. A cell on such a net that is not a register
# belongs to the tree, and the source of each tree net is the root or the
# gate above it.
set source [dict create]
set tree_cells [dict create]
foreach root $::env(ROOTS) {
  lassign [split $root =] label pin_name
  set inst [$block findInst [lindex [split $pin_name /] 0]]
  set net [output_net $inst]
  dict set source [$net getName] $label
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set label [dict get $source [$net getName]]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set is_gate [string match ICG* [$master getName]]
      if { [$master getType] ne "CORE" || ([$master isSequential] && !$is_gate) } {
        continue
      }
      set out [output_net $inst]
      if { $out eq "NULL" || [dict exists $source [$out getName]] } {
        continue
      }
      if { $is_gate } {
        dict set source [$out getName] [$inst getName]
        dict set tree_cells [$inst getName] gate
      } else {
        dict set source [$out getName] $label
        dict set tree_cells [$inst getName] $label
      }
      lappend nets $out
    }
  }
}

# the first register, macro or port that a cell's output reaches
proc first_endpoint { inst } {
  set seen [dict create]
  set nets [list [output_net $inst]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    if { [llength [$net getBTerms]] > 0 } {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if { [$master getType] eq "BLOCK" } {
        return "[$master getName] [[$iterm getMTerm] getName] [$load getName]"
      }
      if { [$master isSequential] } {
        return "register [$load getName]"
      }
      lappend nets [output_net $load]
    }
  }
  return none
}

set out [open $::env(OUT) w]
puts $out "instance,master,module,kind,clock,enable,q_density,internal,switching,leakage,total,reaches"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" && [$master getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set module [lindex [split $name .] 0]
  if { $module eq $name } {
    set module top
  }
  set clock ""
  set enable ""
  set density ""
  if { [$master getType] eq "BLOCK" } {
    set kind macro
  } elseif { [dict exists $tree_cells $name] } {
    set kind [expr { [dict get $tree_cells $name] eq "gate" ? "gate" : "tree" }]
    set clock [dict get $tree_cells $name]
  } elseif { [$master isSequential] } {
    set kind register
    foreach iterm [$inst getITerms] {
      if { [$iterm isClocked] && [$iterm getNet] ne "NULL" } {
        set net_name [[$iterm getNet] getName]
        set clock [expr { [dict exists $source $net_name] ? [dict get $source $net_name] : "none" }]
      }
    }
    set enable [expr { [string match {*DFFE*} $name] || [string match {*DLATCH*} $name] ? 1 : 0 }]
    set q [output_net $inst]
    if { $q ne "NULL" } {
      foreach iterm [$q getITerms] {
        if { [$iterm isOutputSignal] } {
          set activity [get_property [sta::db_to_sta_pin $iterm] activity]
          set density [lindex $activity 0]
        }
      }
    }
  } elseif { [$master isFiller] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]] } {
    set kind physical
  } else {
    set kind logic
  }
  set sta_inst [sta::db_to_sta_inst $inst]
  lassign [sta::instance_power $sta_inst $corner] internal switching leakage total
  set reaches ""
  if { $kind eq "logic" && $switching > 2e-7 } {
    set reaches [string map {, ;} [first_endpoint $inst]]
  }
  puts $out [join [list $name [$master getName] $module $kind $clock $enable $density $internal $switching $leakage $total $reaches] ,]
}
close $out

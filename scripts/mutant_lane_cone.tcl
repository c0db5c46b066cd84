# WIRES is a pattern on the flattened top, ALLOWED a comma-separated list or none
if {$argc < 5} {
  error "usage: NAME WIRES COUNT ALLOWED FILE..."
}
lassign $argv name pattern count allowed
set files [lrange $argv 4 end]
if {$allowed eq "none"} {
  set allowed {}
} else {
  set allowed [split $allowed ","]
}

proc report {text} {
  puts $text
  yosys log $text
}

proc selection {text} {
  set listing [yosys tee -q -s result.string select -list {*}$text]
  set names {}
  foreach line [split $listing "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend names [regsub {^tarn_eq/} $line ""]
    }
  }
  return [lsort $names]
}

# whole top, no optimization
yosys read_slang --top tarn_eq --ignore-assertions {*}$files
yosys hierarchy -check -top tarn_eq
yosys proc
yosys flatten

# A write port and its read ports share no wire, so every memory is gathered
# into one cell before the cone is followed through it.
yosys memory_collect
if {[llength [selection "t:\$memwr* t:\$memrd* t:\$meminit* %u"]]} {
  error "$name: a memory port is left outside its memory cell"
}

# start, cone and outputs reached
set start [selection "w:$pattern"]
if {[llength $start] != $count} {
  error "$name: '$pattern' selects [llength $start] wires, expected $count"
}
set cone [selection "w:$pattern %co*"]
set reached [selection "w:$pattern %co* o:* %i"]

report "$name: start [join $start { }]"
set named [selection "w:$pattern %co* w:* %i w:$pattern %d w:\\$* %d"]
report "$name: cone of [llength $cone] wires and cells, [llength [selection "w:$pattern %co* c:* %i"]] cells"
report "$name: named wires in the cone: [join $named { }]"
report "$name: outputs reached: [expr {[llength $reached] ? [join $reached { }] : {none}}]"

set stray {}
foreach output $reached {
  if {[lsearch -exact $allowed $output] < 0} {
    lappend stray $output
  }
}
if {[llength $stray]} {
  report "$name: FAIL, reaches [join $stray { }]"
  exit 1
}
report "$name: PASS, reaches [expr {[llength $reached] ? [join $reached { }] : {no output of tarn_eq}}]"

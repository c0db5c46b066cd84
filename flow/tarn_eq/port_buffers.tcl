# The setup repair may rebuild the logic behind an input port and take its
# port buffer away (smp_valid and smp_burst_start met an AND5 and a NAND2),
# and the buffer pass skips scan_clk, a clock of shift mode that meets the two
# root multiplexers. Every input port that meets anything but one buffer or
# inverter gets a buffer here, and the port's net is held so that no later
# repair takes it away again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set added 0

proc port_buffered { net } {
  set loads [$net getITerms]
  if { [llength $loads] != 1 } {
    return 0
  }
  set master [[[lindex $loads 0] getInst] getMaster]
  return [expr { [string match BUF* [$master getName]] || [string match INV* [$master getName]] }]
}

foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getName] in $::env(PORT_BUFFER_SKIP) } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  if { [llength [$net getITerms]] == 0 || [port_buffered $net] } {
    continue
  }

  # the buffer stands at the centre of its loads, so that none of them hangs
  # at the end of the whole wire from the port (scan_clk meets the root
  # multiplexers at the south and north edges)
  set pins {}
  set x 0
  set y 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lappend pins [sta::db_to_sta_pin $iterm]
    set box [[$iterm getInst] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set x [expr { $x + [lindex $xs end] }]
    set y [expr { $y + [lindex $ys end] }]
  }
  set x [expr { min(max($x / [llength $pins], [$core xMin]), [$core xMax]) / $dbu }]
  set y [expr { min(max($y / [llength $pins], [$core yMin]), [$core yMax]) / $dbu }]

  # Loads far apart are clocks or enables that no later repair buffers (the
  # BUFx2 of scan_clk left 324 ps of slew at both root multiplexers, 112 um
  # away each), so they take the wide cell.
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu }]
  set cell [expr { $span > $::env(PORT_BUFFER_SPAN) ? $::env(PORT_BUFFER_WIDE_CELL) : $::env(PORT_BUFFER_CELL) }]
  set name port_buffer_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  utl::info FLW 951 "port buffer: [$bterm getName] met [llength $pins] pins over [format %.1f $span] um, now $name ($cell)"
  incr added
}

# no later repair may take a port buffer away
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] eq "INPUT" && $net ne "NULL" && [port_buffered $net] } {
    set_dont_touch [get_nets [$net getName]]
  }
}
utl::info FLW 952 "port buffers: $added added"

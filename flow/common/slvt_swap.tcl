read_db $::env(ODB)
read_lef $::env(SLVT_LEF)
set db [ord::get_db]
set swapped 0
set seen 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base] || [regexp {^(FILLER|TAPCELL|DECAP)} $name] } {
    continue
  }
  if { [incr seen] % $::env(STEP) != 0 } {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if { $twin ne "NULL" && [$inst swapMaster $twin] } {
    incr swapped
  }
}
write_db $::env(OUT_ODB)
puts "slvt swap: $swapped of $seen logic cells swapped to SLVT"

# A database of a final DEF, for when the flow's own database is gone.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
write_db $::env(ODB)

source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] cts_repair.tcl]

source [file dirname [file normalize [info script]]]/layout.tcl
read_def $::env(IN_DEF)
write_db $::env(OUT_ODB)

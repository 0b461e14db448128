source [file dirname [file normalize [info script]]]/layout.tcl
read_def $::env(IN_DEF)

# DONT_TOUCH
set block [ord::get_db_block]
set held [open $::env(DONT_TOUCH)]
set count 0
foreach line [split [read $held] "\n"] {
  if { $line == "" } {
    continue
  }
  lassign $line kind name
  set object [expr {$kind == "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if { $object == "NULL" } {
    utl::error ECO 841 "no $kind $name in $::env(IN_DEF)"
  }
  $object setDoNotTouch 1
  incr count
}
close $held
utl::info ECO 842 "$count cells and nets dont_touch again"
write_db $::env(OUT_ODB)

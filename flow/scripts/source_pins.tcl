# SOURCE PINS
# The sources face their cluster on the outer (west) edge.
set source_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [string match src_* [$bterm getName]] } {
    lappend source_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $source_pins -region left:*

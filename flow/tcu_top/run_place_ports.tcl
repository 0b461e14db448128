# PORT PLACEMENT ALONE
# Nothing is written back to the database.
read_db $::env(IN_ODB)

# A test case may damage the database first, to show that the step stops it.
if { [info exists ::env(PORT_EDITS)] } {
  source $::env(PORT_EDITS)
}

source [file dirname [info script]]/place_ports.tcl

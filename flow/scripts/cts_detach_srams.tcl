# CLOCK WIRES
# The tree runs on M4 and above, so its wires are estimated as M5 rather than with the
# platform's clock value, which is nearly three times the resistance.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own. They leave the clock
# net here and join the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 801 "[$inst getName]/clk is not connected"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 802 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

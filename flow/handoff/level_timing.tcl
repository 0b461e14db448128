# MESSAGES
# The stand-alone timer has no message log, so its errors stop the script as a Tcl error.
if { [info commands ::utl::error] eq "" } {
  namespace eval ::utl {
    proc error { tool id message } {
      ::error [format "%s-%04d %s" $tool $id $message]
    }
    proc info { tool id message } {
      puts [format "\[INFO %s-%04d\] %s" $tool $id $message]
    }
  }
}

# LIBRARIES
# One scene for each corner in CORNERS, each with the macro views of its own corner.
set corners $::env(CORNERS)
if { [llength $corners] == 1 } {
  set ::liberty_corners $corners
} else {
  set ::liberty_corners [concat {*}[lmap corner $corners { list $corner $corner }]]
}
set platform $::env(FLOW_HOME)/platforms/asap7
if { $::env(CELL) eq "tcu_top" } {
  set ::liberty_macros [list $::env(SLICE_VIEWS)/tcu_slice_CORNER.lib]
  set macro_lefs [list $::env(SLICE_VIEWS)/tcu_slice.lef]
} else {
  # The kit's SRAM views lack is_macro_cell, so the copies in SRAM_VIEWS that carry it are read.
  set ::liberty_macros [lmap name {fakeram_256x128 fakeram_256x64} { file join $::env(SRAM_VIEWS) $name.lib }]
  set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]
}
source [file dirname [info script]]/../scripts/read_libraries.tcl

# NETLIST AND PARASITICS
# The layout tools build their database from the netlist, so they need the abstracts too.
if { [info commands read_lef] ne "" } {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}
read_verilog $::env(NETLIST)
link_design $::env(CELL)
proc read_parasitics { corners } {
  if { $::env(SPEF) ne "" } {
    if { [llength $corners] == 1 } {
      read_spef $::env(SPEF)
    } else {
      foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
      }
    }
  }
}
read_parasitics $corners

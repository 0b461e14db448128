# REGION GEOMETRY
# The main logic region lies west of column 0, channel A between columns 0 and 1, and
# channel B between columns 2 and 3. The plan puts the port registers, summarizers,
# stage 2 and configuration in the main region, stage 3 and the bank registers of banks 0
# and 1 in channel A, and the bank registers of banks 2 and 3, the drop counters, drain
# and ring node in channel B.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# COLUMN EDGES
set columns {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { [lsearch -exact $columns [$box xMin]] < 0 } {
      lappend columns [$box xMin]
    }
    set macro_width [expr {[$box xMax] - [$box xMin]}]
  }
}
set columns [lsort -integer $columns]
if { [llength $columns] != 4 } {
  utl::error FLW 741 "expected four macro columns, found [llength $columns]"
}

# Hooks run inside a procedure, so the boxes are kept in a global.
set ::region_boxes [dict create \
  main      [list [$die xMin] [$die yMin] [lindex $columns 0] [$die yMax]] \
  channel_a [list [expr {[lindex $columns 0] + $macro_width}] [$die yMin] [lindex $columns 1] [$die yMax]] \
  channel_b [list [expr {[lindex $columns 2] + $macro_width}] [$die yMin] [lindex $columns 3] [$die yMax]]]

# PLANNED REGION OF A REGISTER
# Register names have the bus index last. The per-bank registers of stage 4 hold the
# four banks side by side, so the bank of a bit is its index over the width of one bank.
set ::bank_registers {bank_word bank_payload bank_delta bank_address bank_ce bank_we}
set ::bank_pattern {^u_(detail|summary)_alloc\.(g_\w+\.)?(\w+)\[([0-9]+)\]\$}

set ::bank_widths [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp $::bank_pattern $name -> buffer generate register index] && $register in $::bank_registers } {
    dict incr ::bank_widths $buffer.$register
  }
}

proc region_of { name } {
  if { [regexp $::bank_pattern $name -> buffer generate register index] && $register in $::bank_registers } {
    set bank [expr {$index / ([dict get $::bank_widths $buffer.$register] / 4)}]
    return [expr {$bank < 2 ? "channel_a" : "channel_b"}]
  }
  switch -glob -- $name {
    g_source*.u_summarizer.* -
    u_regs.* -
    timestamp_port* -
    timestamp_match* -
    run_port* -
    run_delay* -
    capture_enable* -
    stop_hold* { return main }
    u_detail_alloc.drop_count* -
    u_summary_alloc.drop_count* -
    u_drain.* -
    u_ring_node.* { return channel_b }
    u_detail_alloc.* -
    u_summary_alloc.* -
    timestamp_message* { return channel_a }
  }
  return ""
}


set block [ord::get_db_block]

# One summary bank turned a quarter, in the top of its own column.
set macro [$block findInst {g_bank[0].u_summary_bank.u_macro}]
set column [[$macro getBBox] xMin]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setLocation $column [expr {[[$block getDieArea] yMax] - [[$macro getMaster] getWidth]}]
$macro setPlacementStatus FIRM

# The turned bank covers the channel beside it and the route ends with overflow, which is
# accepted here so that the report goes on to the macro blockages.
rename global_route cut_global_route
proc global_route { args } {
  cut_global_route -allow_congestion {*}$args
}

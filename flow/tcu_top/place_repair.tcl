# SETUP REPAIR AFTER PLACEMENT
# The stock placement repairs only slew, load and fanout, and the stream ports leave
# little room: axis_tready arrives 470 ps after the edge and the outputs are due 470 ps
# before the next one, so both sides of the register slice at the foot are short. Hold
# waits for the clock tree, because with ideal clocks it would pad the source nets. The
# slew, load and fanout repair runs again behind it, because resizing for setup leaves
# new slew misses. The stock detailed placement step sets no barred cells, so they are
# set here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_design

detailed_placement
check_placement
estimate_parasitics -placement

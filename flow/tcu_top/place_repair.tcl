# SETUP REPAIR AFTER PLACEMENT
# The stock placement repairs only slew, load and fanout, and the stream's handshake
# leaves little room: axis_tready arrives at half the period and selects all 145 output
# registers. Hold waits for the clock tree, because with ideal clocks it would pad the
# source nets. The slew, load and fanout repair runs again behind it, because resizing
# for setup leaves new slew misses. The stock detailed placement step sets no barred
# cells, so they are set here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_design

detailed_placement
check_placement
estimate_parasitics -placement

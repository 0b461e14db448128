# BOTH CORNERS
# Repair sees the slow and the fast corner together, as in the flow, with the macros'
# typical views in both.
set ::liberty_corners {slow SS fast FF}
set ::liberty_macros srams
source [file dirname [info script]]/../scripts/read_libraries.tcl

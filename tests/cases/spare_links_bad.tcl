# Hold uncertainty far beyond the constraints, so that every link misses.
set_clock_uncertainty -hold 300 [all_clocks]

# CLOCKS
# The grade's core_clk period in ps, 833 for the 1.2 GHz grade
set core_clk_period [expr {[info exists ::env(CORE_CLK_PERIOD)] ? $::env(CORE_CLK_PERIOD) : 943}]
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode: the synchronized resets are held released.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high through the shift, but it is left free here. Held at 1, it would hold the
# test enable of every clock gate at 1, and the timer then passes no clock edge through a
# gate and times no register behind one. Free, every register is timed, each scan flop on
# its scan input and on its functional input, which func times as well. The tester holds
# it through the shift, so it gets a bound of one shift cycle and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# SCAN CHAINS
# Chain 5k+4 is the ring_clk chain of slice k, and chain 23 is the top's own.
set ring_chains {4 9 14 19 23}
set core_chains {0 1 2 3 5 6 7 8 10 11 12 13 15 16 17 18 20 21 22}

# CORE_CLK: SCAN CHAINS
set core_scan_in [get_ports [lmap chain $core_chains { string cat "scan_in\[" $chain "\]" }]]
set_input_delay {*}$core -max 5000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in

set core_scan_out [get_ports [lmap chain $core_chains { string cat "scan_out\[" $chain "\]" }]]
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# RING_CLK: SCAN CHAINS
set ring_scan_in [get_ports [lmap chain $ring_chains { string cat "scan_in\[" $chain "\]" }]]
set_input_delay {*}$ring -max 5000 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in

set ring_scan_out [get_ports [lmap chain $ring_chains { string cat "scan_out\[" $chain "\]" }]]
set_output_delay {*}$ring -max 5000 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# FUNCTIONAL PORTS
# The functional ports carry no data in shift, so they get a bound of one shift period
# in place of a budget, and no hold check.
set functional_in [get_ports {src_valid[*] src_record[*] trig_in axis_tready ring_in_data[*] ring_in_valid ring_in_sof}]
set_max_delay 10000 -ignore_clock_latency -from $functional_in
set_false_path -hold -from $functional_in

# The same holds for the functional outputs.
set functional_out [get_ports {axis_tdata[*] axis_tkeep[*] axis_tlast axis_tvalid ring_out_data[*] ring_out_valid ring_out_sof}]
set_max_delay 10000 -ignore_clock_latency -to $functional_out
set_false_path -hold -to $functional_out

# RESETS
# Both resets are asserted asynchronously and reach only the clear pins of the reset
# synchronizers, whose outputs test_mode overrides in this mode. The bound is the one of
# functional mode, and removal is left to the synchronizers.
set resets [get_ports {core_rst_n ring_rst_n}]
set_max_delay $core_clk_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK DOMAIN CROSSINGS
# Each chain stays in one clock domain, so no shift path crosses. The functional
# crossings keep the bound of functional mode and no hold check.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

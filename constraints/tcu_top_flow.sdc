# CLOCKS
# The grade's core_clk period in ps, 833 for the 1.2 GHz grade
set core_clk_period [expr {[info exists ::env(CORE_CLK_PERIOD)] ? $::env(CORE_CLK_PERIOD) : 943}]
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# scan_en and test_mode stay free here, unlike in the sign-off modes, so that repair sees
# the shift paths behind the scan muxes as well as the functional ones. Both only have to
# settle within one 10 ns shift cycle when the tester switches them, which is their bound,
# and they need no hold check.
set static [get_ports {scan_en test_mode}]
set_max_delay 10000 -ignore_clock_latency -from $static
set_false_path -hold -from $static

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# CORE_CLK: SOURCES
set sources [get_ports {src_valid[*] src_record[*]}]
set_input_delay {*}$core -max 380 $sources
set_input_delay {*}$core -min 0 $sources

# CORE_CLK: TRIGGER
set_input_delay {*}$core -max 420 [get_ports trig_in]
set_input_delay {*}$core -min 0 [get_ports trig_in]

# CORE_CLK: AXI4-STREAM
set_input_delay {*}$core -max 470 [get_ports axis_tready]
set_input_delay {*}$core -min 0 [get_ports axis_tready]

set stream [get_ports {axis_tdata[*] axis_tkeep[*] axis_tlast axis_tvalid}]
set_output_delay {*}$core -max 470 $stream
set_output_delay {*}$core -min 0 $stream

# RING_CLK: RING
set ring_in [get_ports {ring_in_data[*] ring_in_valid ring_in_sof}]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in

set ring_out [get_ports {ring_out_data[*] ring_out_valid ring_out_sof}]
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# RESETS
# Both resets are asserted asynchronously and reach only the clear pins of the reset
# synchronizers of the top and of each slice, which retime the release. The bound of
# one core_clk period holds from the block port to every synchronizer, and removal is
# left to the synchronizers.
set resets [get_ports {core_rst_n ring_rst_n}]
set_max_delay $core_clk_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# SCAN PORTS
# The chains get a budget in place of the functional bound, so that their hold at the
# ports is repaired. 200 ps leaves the slices' scan pins the 400 ps of their own budget.
set ring_chains {4 9 14 19 23}
set core_chains {0 1 2 3 5 6 7 8 10 11 12 13 15 16 17 18 20 21 22}

set core_scan_in [get_ports [lmap chain $core_chains { string cat "scan_in\[" $chain "\]" }]]
set_input_delay {*}$core -max 200 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in

set core_scan_out [get_ports [lmap chain $core_chains { string cat "scan_out\[" $chain "\]" }]]
set_output_delay {*}$core -max 200 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

set ring_scan_in [get_ports [lmap chain $ring_chains { string cat "scan_in\[" $chain "\]" }]]
set_input_delay {*}$ring -max 200 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in

set ring_scan_out [get_ports [lmap chain $ring_chains { string cat "scan_out\[" $chain "\]" }]]
set_output_delay {*}$ring -max 200 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# CLOCK DOMAIN CROSSINGS
# core_clk and ring_clk are asynchronous. Every path between them ends on a two-stage
# synchronizer or carries held data that a synchronized request or acknowledge enables,
# at least two destination cycles later. One core_clk period bounds the skew between them,
# and hold across the crossing has no meaning.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

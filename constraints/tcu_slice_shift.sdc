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

# The SRAM macros have a typical view only, so their arcs take twice the cells' derate.
foreach macro {fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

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

# CORE_CLK: SCAN CHAINS 0 TO 3
# The top's scan flops are clocked 13 ps before the slices' mean at FF in the frozen build,
# and their clock to output and wire to the slice cover most of it, so the scan inputs take
# a hold side of -10 ps.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -max 5500 $core_scan_in
set_input_delay {*}$core -min -10 $core_scan_in

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -max 5500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# RING_CLK: SCAN CHAIN 4
set_input_delay {*}$ring -max 5500 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min -10 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 5500 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# FUNCTIONAL PORTS
# The functional ports carry no data in shift, so they get a bound of one shift period
# in place of a budget, and no hold check.
set functional_in [get_ports {src_valid[*] src_record[*] ts_value[*] cap_run drn_cmd_valid drn_cmd_buffer drn_cmd_queue[*] drn_credit ring_in_data[*] ring_in_valid ring_in_sof}]
set_max_delay 10000 -ignore_clock_latency -from $functional_in
set_false_path -hold -from $functional_in

# The same holds for the functional outputs.
set functional_out [get_ports {drn_data[*] drn_valid drn_last ring_out_data[*] ring_out_valid ring_out_sof}]
set_max_delay 10000 -ignore_clock_latency -to $functional_out
set_false_path -hold -to $functional_out

# RESETS
# Both resets are asserted asynchronously and reach only the clear pins of the reset
# synchronizers, whose outputs test_mode overrides in this mode. The bound is the one of
# functional mode, and removal is left to the synchronizers.
set resets [get_ports {core_rst_n ring_rst_n}]
set_max_delay 400 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK DOMAIN CROSSINGS
# Each chain stays in one clock domain, so no shift path crosses. The functional
# crossings keep the bound of functional mode and no hold check.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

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

# The SRAM macros have a typical view only, so their arcs take twice the cells' derate.
foreach macro {fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# MODE
# scan_en and test_mode stay free here, unlike in the sign-off modes, so that repair sees
# the shift paths behind the scan muxes as well as the functional ones. Both only have to
# settle within one 10 ns shift cycle when the tester switches them, which is their bound,
# and they need no hold check.
set static [get_ports {scan_en test_mode}]
set_max_delay 10000 -ignore_clock_latency -from $static
set_false_path -hold -from $static

# PORT ENVIRONMENT
# The clock ports take the driving cell too, as in the sign-off modes. Its delay is derated
# early on the port delays' reference and late on the capture clock, which cost the ring
# inputs 2 ps of hold that repair did not see. The timing views are written from a copy
# of this file without driving cells.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# CORE_CLK: SOURCES
# The top adds only its port buffers and wire ahead of the core_clk inputs. The earliest
# change that release 1.1 saw at a slice pin came 5.6 ps before this slice's mean arrival,
# so every core_clk input takes a hold side of -15 ps and its hold is repaired here,
# beside the port registers.
set sources [get_ports {src_valid[*] src_record[*]}]
set_input_delay {*}$core -max 480 $sources
set_input_delay {*}$core -min -15 $sources

# CORE_CLK: TIMESTAMP AND CAPTURE CONTROL
set control [get_ports {ts_value[*] cap_run}]
set_input_delay {*}$core -max 400 $control
set_input_delay {*}$core -min -15 $control

# CORE_CLK: READ DATA
# Both ECOs add logic ahead of the read data registers, and the metal one can resize no
# cell, so the layout keeps them READ_DATA_RESERVE (150 ps unless set) inside the period.
set read_data_reserve [expr {[info exists ::env(READ_DATA_RESERVE)] ? $::env(READ_DATA_RESERVE) : 150}]
set read_data_pins [get_pins -quiet u_regs.response_data*/D]
if {$read_data_reserve > 0 && [llength $read_data_pins] > 0} {
  set_max_delay [expr {$core_clk_period - $read_data_reserve}] -to $read_data_pins
}

# CORE_CLK: DRAIN
set drain_in [get_ports {drn_cmd_valid drn_cmd_buffer drn_cmd_queue[*] drn_credit}]
set_input_delay {*}$core -max 400 $drain_in
set_input_delay {*}$core -min -15 $drain_in

set drain_out [get_ports {drn_data[*] drn_valid drn_last}]
set_output_delay {*}$core -max 440 $drain_out
# The top's receive registers may be clocked up to about 20 ps after the slices' mean at
# SS, so the drain outputs hold until 15 ps after this slice's mean arrival.
set_output_delay {*}$core -min -15 $drain_out

# RING_CLK: RING
set ring_in [get_ports {ring_in_data[*] ring_in_valid ring_in_sof}]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in

set ring_out [get_ports {ring_out_data[*] ring_out_valid ring_out_sof}]
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# RESETS
# Both resets are asserted asynchronously and reach only the clear pins of the reset
# synchronizers, which retime the release. The bound keeps the slice's share of the
# reset net within 400 ps, and removal is left to the synchronizers.
set resets [get_ports {core_rst_n ring_rst_n}]
set_max_delay 400 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# SCAN PORTS
# The chains get a budget like the spine ports in place of the functional bound, so that
# their hold at the ports is repaired.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min -10 $core_scan_in

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

set_input_delay {*}$ring -max 400 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min -10 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 400 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# CLOCK DOMAIN CROSSINGS
# core_clk and ring_clk are asynchronous. Every path between them ends on a two-stage
# synchronizer or carries held data that a synchronized request or acknowledge enables,
# at least two destination cycles later. One core_clk period bounds the skew between them,
# and hold across the crossing has no meaning.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

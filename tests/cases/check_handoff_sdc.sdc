# CLOCKS
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# CORE_CLK
set sources [get_ports {src_valid[*]}]
set_input_delay {*}$core -max 480 $sources
set_input_delay {*}$core -min -40 $sources
set_output_delay {*}$core -max 440 [get_ports drn_valid]
set_output_delay {*}$core -min -20 [get_ports drn_valid]

# RING_CLK
set_input_delay {*}$ring -max 5000 [get_ports ring_in_valid]
set_input_delay {*}$ring -min 0 [get_ports ring_in_valid]
set_output_delay {*}$ring -max 5000 [get_ports ring_out_valid]
set_output_delay {*}$ring -min 0 [get_ports ring_out_valid]

# CLOCK DOMAIN CROSSINGS
# The test design has no crossing, but the bound and the cut keep the real mode's shape.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

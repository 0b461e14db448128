create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_input_delay -clock core_clk 0 [get_ports trig_in]
set_output_delay -clock core_clk 0 [get_ports axis_tvalid]

# The crossing of the bad design is bounded and cut for hold like the real one.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

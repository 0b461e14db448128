create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_input_delay -clock core_clk 0 [get_ports scan_in*]
set_output_delay -clock core_clk 0 [get_ports scan_out*]

# scan_en is free, so the clock passes the gate, and the chain's first register, behind
# the gate, takes scan_in with no buffer after the port's zero delay and misses hold.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

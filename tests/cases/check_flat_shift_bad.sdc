create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_input_delay -clock core_clk 0 [get_ports scan_in*]
set_output_delay -clock core_clk 0 [get_ports scan_out*]

# The bad design's clock gate has its functional enable tied low, so holding scan_en at 0
# cuts the clock of the chain's first and last registers.
set_case_analysis 0 [get_ports scan_en]

# Test top of the view-against-flat reading, read in both sessions

# core_clk, the block's own definition, with an ideal edge at the top port
create_clock -name core_clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.300 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_propagated_clock [get_clocks core_clk]

# functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

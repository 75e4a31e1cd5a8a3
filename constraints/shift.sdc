set constraints [file dirname [info script]]

# scan_clk
create_clock -name scan_clk -period 5000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 150.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# shift mode: the clock muxes pass scan_clk to every domain
set_case_analysis 1 [get_ports scan_mode]
# shift mode: the scan flops take SI and the clock gates are held open
set_case_analysis 1 [get_ports scan_en]

source $constraints/boundary.sdc

# every port against scan_clk
port_budget [at_mean_arrival scan_clk] 2000.0 [all_inputs -no_clocks] [all_outputs]

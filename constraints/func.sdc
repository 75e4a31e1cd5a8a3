set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# functional mode: the clock muxes pass the functional clocks and the scan flops take D
set_case_analysis 0 [get_ports scan_mode]
# functional mode: scan enable held low
set_case_analysis 0 [get_ports scan_en]

source $constraints/boundary.sdc
source $constraints/interfaces.sdc

# scan ports, idle in this mode
port_budget [at_mean_arrival core_clk] 300.0 [get_ports {scan_mode scan_en}] {}
source $constraints/scan.sdc

source $constraints/crossings.sdc

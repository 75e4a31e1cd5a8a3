set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# scan_clk
create_clock -name scan_clk -period 5000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 150.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# layout times both modes at once with scan_mode and scan_en left free, so that shift paths get repaired too.
# scan_clk and the functional clocks meet only behind the clock muxes, which pass one or the other.
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk link_tx_clk link_rx_clk ring_clk}

# scan_mode is static in either mode and only selects a clock, so the muxes' inferred gating checks do not apply
set_disable_inferred_clock_gating [get_cells u_*_clock_mux*]

source $constraints/boundary.sdc
source $constraints/interfaces.sdc

# scan ports, active in shift
# the layout times them against scan_clk alone, and their idle budgets in func are the sign-off's to check
port_budget [at_mean_arrival scan_clk] 2000.0 \
  [get_ports -filter "direction == input" {scan_mode scan_en scan_in*}] \
  [get_ports -filter "direction == output" {scan_*}]

source $constraints/crossings.sdc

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
# scan_clk's reference register is picked once, before scan_mode has an input delay. With scan_mode free, its data
# arrival through the clock muxes would count as a scan_clk arrival at the registers, and a second pick moved the
# other ports' budgets 4 ps early of the mean at the fast corner.
set scan_reference [at_mean_arrival scan_clk]
port_budget $scan_reference 2000.0 \
  [get_ports -filter "direction == input" {scan_mode scan_en scan_in*}] \
  [get_ports -filter "direction == output" {scan_*}]

# the other ports in shift, beside their functional budgets
# the outputs' hold against the mean scan_clk arrival is what the scan_clk balance serves. The inputs' hold at the
# flops' D pins is checked in shift as well, and the scan_clk paths to those flops part from the reference flop's
# early, so the inputs that go straight to a flop need hold delay.
port_budget $scan_reference 2000.0 \
  [get_ports {host_req_* host_rsp_ready desc_in_valid desc_in_data* desc_out_ready link_rx_valid link_rx_data* ring_in_* ring_out_ready *_rst_n}] \
  [get_ports -filter "direction == output" {host_* desc_* link_tx_* ring_*}] {-add_delay}

# idle scan ports in func, against their chains' clocks
source $constraints/scan.sdc

source $constraints/crossings.sdc

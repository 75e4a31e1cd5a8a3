# host port and core reset
port_budget [at_mean_arrival core_clk] 300.0 \
  [get_ports -filter "direction == input" {host_* core_rst_n}] \
  [get_ports -filter "direction == output" {host_*}]

# descriptors
port_budget [at_mean_arrival core_clk] 370.0 \
  [get_ports -filter "direction == input" {desc_*}] \
  [get_ports -filter "direction == output" {desc_*}]

# link tx, timed from the clock pin
port_budget {-clock link_tx_clk} 450.0 \
  [get_ports link_tx_rst_n] \
  [get_ports -filter "direction == output" {link_tx_*}]

# link rx, timed from the clock pin
port_budget {-clock link_rx_clk} 450.0 \
  [get_ports {link_rx_rst_n link_rx_valid link_rx_data*}] \
  {}

# register ring
port_budget [at_mean_arrival ring_clk] 2000.0 \
  [get_ports {ring_rst_n ring_in_valid ring_in_data* ring_out_ready}] \
  [get_ports -filter "direction == output" {ring_*}]

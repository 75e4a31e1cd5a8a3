# core_clk
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22.2 [get_clocks core_clk]

# link_tx_clk
create_clock -name link_tx_clk -period 1280.0 [get_ports link_tx_clk]
set_clock_uncertainty -setup 38.4 [get_clocks link_tx_clk]

# link_rx_clk, 781.25 MHz plus 100 ppm
create_clock -name link_rx_clk -period 1279.8 [get_ports link_rx_clk]
set_clock_uncertainty -setup 38.4 [get_clocks link_rx_clk]

# ring_clk
create_clock -name ring_clk -period 4000.0 [get_ports ring_clk]
set_clock_uncertainty -setup 120.0 [get_clocks ring_clk]

# hold
set_clock_uncertainty -hold 8.0 [all_clocks]

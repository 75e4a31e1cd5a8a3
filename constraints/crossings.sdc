# core to link tx: FIFO words, Gray write pointer and the core reset into synchronizers, held to one core period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_tx_clk] 740.7
# core to link tx: asynchronous clocks, so no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_tx_clk]

# link tx to core: Gray read pointer and the link tx reset into synchronizers, held to one core period
set_max_delay -ignore_clock_latency -from [get_clocks link_tx_clk] -to [get_clocks core_clk] 740.7
# link tx to core: asynchronous clocks, so no hold check
set_false_path -hold -from [get_clocks link_tx_clk] -to [get_clocks core_clk]

# link rx to core: FIFO words, Gray write pointer and the link rx reset into synchronizers, held to one core period
set_max_delay -ignore_clock_latency -from [get_clocks link_rx_clk] -to [get_clocks core_clk] 740.7
# link rx to core: asynchronous clocks, so no hold check
set_false_path -hold -from [get_clocks link_rx_clk] -to [get_clocks core_clk]

# core to link rx: Gray read pointer and the core reset into synchronizers, held to one core period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_rx_clk] 740.7
# core to link rx: asynchronous clocks, so no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_rx_clk]

# ring to core: request handshake with its held address and data, held to one core period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 740.7
# ring to core: asynchronous clocks, so no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core to ring: response handshake with its held read data, held to one core period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 740.7
# core to ring: asynchronous clocks, so no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

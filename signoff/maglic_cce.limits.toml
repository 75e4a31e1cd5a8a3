kind = "block"
kit = "asap7"
# twice the planned 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# per-macro power estimates for the drop analysis, mW
[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram_256x128 = 4.0
fakeram_256x64 = 2.5
fakeram7_256x34 = 1.5
fakeregfile_128x64 = 2.0

# functional mode clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.0222]

[[timing.clock]]
name = "link_tx_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

# 781.25 MHz plus 100 ppm
[[timing.clock]]
name = "link_rx_clk"
modes = ["func"]
period_ns = 1.2798
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# functional mode ports
[[timing.port]]
name = ["host_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# the PCS sends the link clocks and launches or captures the data
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
against = "pin"

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# scan shift ports, every port against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# one record every five core cycles
[[goal]]
figure = "bench_cycles_per_line"
max = 5.0

# frozen outline: the bounding rectangle of the L, 283.392 x 358.56 um, from 63% starting utilization
[[goal]]
figure = "die_area_um2"
max = 101614

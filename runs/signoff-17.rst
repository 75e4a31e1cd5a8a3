Whole sign-off runs of layout 17
================================

Layout 17 is release 4.1's layout (runs/layout-17.rst). Its configuration
is signoff/maglic_cce.toml, with the locked limits, the flow's netlist,
DEF and GDS, and release 3.0's goals (host accesses, dirty writes, cycles
per record, lookup wait and power).

Runs 1 and 2: build 17b, working build, with --record
-----------------------------------------------------

The RTL change and the ECO stage's port-buffer step moved the figures of
the slack, placement, size and power checks, so these were run on build 17b
(commit 3f8546c) with --record, in two runs side by side: size, placement,
bench and slack in 6 minutes, power in 8. Both passed and renewed 16 of the
figures (committed in c352b54)::

   PASS  size         2 of 2 items passed, 28 s
   PASS  placement    4 of 4 items passed, 31 s
   PASS  bench        19 of 19 items passed, 118 s
   PASS  slack        36 of 36 items passed, 329 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_line=4.999 bench_host_accesses_per_cycle=0.882 bench_hot_line_accesses_per_cycle=0.8 bench_bank_cycles_per_line=5.015 bench_dirty_writes_per_cycle=1 bench_lookup_wait_max=29 bench_covered_write_wait_max=12 bench_read_rate_per_cycle=1 synth_cells=61379 die_area_um2=1.0161e+05 core_area_um2=98858 cell_area_um2=13781 period_ns=0.7407 setup_slack_ns=0.013922 hold_slack_ns=0.005903

   PASS  power        6 of 6 items passed, 458 s
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: power_mw=170.57

The routing and exception figures in the record are those of layout 16's
run 1, which the release run compares against layout 17. Before these
runs, the lock, design, bench, coverage and mutant checks (``make
function``) passed on the new RTL: mutants 30 of 30 and 19 of 20, control
mutant 97 (the stale-slot guard of the release gate's scan, 96 in layout
16's draw) surviving.

Run 3: clean checkout of commit c352b54, with --release
-------------------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit c352b54
beside a copy of the locked files, with a fresh build folder and an empty
home folder. The make took 124 minutes and ended with status 0. The clone
built the layout from the RTL, with the working build's routed DEF and GDS
(sha256 df6dfa2b... and 169eab2e...). The sign-off compared all 23 recorded
figures::

   PASS  design       14 of 14 items passed, 77 s
   PASS  coverage     4 of 4 items passed, 332 s
   PASS  slack        36 of 36 items passed, 346 s
   PASS  lvs          7 of 7 items passed, 372 s
   PASS  equiv        6 of 6 items passed, 408 s
   PASS  rtl          7 of 7 items passed, 606 s
   PASS  bench        19 of 19 items passed, 750 s
   PASS  power        6 of 6 items passed, 1080 s
   PASS  ir           2 of 2 items passed, 1612 s
   PASS  clocks       19 of 19 items passed, 2342 s
   PASS  sdc          24 of 24 items passed, 2343 s
   PASS  routing      6 of 6 items passed, 2535 s
   PASS  drc          3 of 3 items passed, 3330 s
   PASS  mutants      2 of 2 items passed, 3482 s
   PASS  gatesim      24 of 24 items passed, 6408 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS maglic_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record's routing and exception figures, last written by layout 16's
run 1, were within their bars: wire length 1.4199e+06 um against 1.4071e+06
recorded, 86,576 timed endpoints against 86,568.

The project's own checks then passed on the same build: make measure
(insertion 348.6 ps at SS, skew 33.2 / 27.0 / 31.1 ps at SS / TT / FF,
offsets within 7.8 ps of plan at SS, port registers within 16.1 ps of
their clock's mean, clock-pin slew 27.9 ps at TT, hold buffers 5.28% and
SLVT 18.03% of the cells, spares left out), the scan flush of the 40
chains (lengths 107 to 513), the four-state reset check on the RTL and
the netlist, and the equivalence proof of the routed layout against the
RTL (EQUIVALENT, exit 0).

The run's figures: setup +13.9 ps (func/SS, desc_in_valid to
u_release_gate.arrival_data), hold +5.9 ps (FF), power 170.57 mW, static
drop 1.753% on VDD and 1.843% on VSS, coverage 99.8% of lines and 100% of
branches, mutants 30 of 30 and 19 of 20 (control 97 survives), and the
bench figures of run 1. The paths from desc_out_ready read +76.5 ps of
setup at func/SS and +9.1 ps of hold at shift/FF in the sign-off's timing
tables. ``python3 scripts/port_groups.py --gating`` in the clone gives the
worst slack of each port group and gate enable:

::

   group         setup ps  where                          hold ps  where
   host             +65.6  func/SS host_req_valid to u_host_port.host_req_ready$_SDFF_PP0_/D
                    +12.0  shift/FF host_req_wdata[6] to u_host_port.request_data[1][6]$_DFFE_PP_/D
   descriptors      +13.9  func/SS desc_in_valid to u_release_gate.arrival_data[0][44]$_DFFE_PP_/D
                     +9.1  shift/FF desc_in_data[43] to u_release_gate.arrival_data[1][43]$_DFFE_PP_/D
   link TX         +275.2  func/SS u_link_tx.tx_data[14]$_DFF_P_/QN to link_tx_data[14]
                    +37.5  shift/FF u_link_tx.tx_data[145]$_DFF_P_/QN to link_tx_data[145]
   link RX         +514.6  func/SS link_rx_data[25] to u_link_rx.rx_data_q[25]$_DFF_P_/D
                    +13.6  func/FF link_rx_rst_n to link_rx_reset_n$_DFF_P_/D
   ring           +1493.6  func/SS ring_out_ready to u_ring.ring_out_data[26]$_DFF_P_/D
                     +9.7  shift/SS ring_in_data[1] to u_ring.header[1]$_DFF_P_/D
   scan             +74.3  func/SS scan_in[25] to u_flit_packer.next[80]$_DFF_P_/SI
                    +17.5  shift/FF scan_in[4] to u_host_port.request_data[3][61]$_DFFE_PP_/SI

   gating checks by the enable's launch clock
   clock         setup ps  where                          hold ps  where
   core_clk         +60.3  func/SS u_commit.send_sequence[5]$_SDFFE_PP0P_/QN to u_log.u_data3.u_gate.u_icg/ENA
                    +83.0  func/FF u_streamer.u_crc32.step_valid$_DFF_P_/QN to u_streamer.u_crc32.u_state_gate.u_icg/ENA
   link_rx_clk     +599.1  func/SS u_link_rx.write_gray[2]$_SDFFE_PP0P_/QN to u_link_rx.g_word_gate[3].u_gate.u_icg/ENA
                   +145.4  func/FF u_link_rx.write_pointer[2]$_SDFFE_PP0P_/QN to u_link_rx.g_word_gate[0].u_gate.u_icg/ENA
   link_tx_clk     +298.7  func/SS u_link_tx.read_pointer[0]$_DFFE_PP_/QN to u_link_tx.u_tx_data_gate.u_icg/ENA
                   +129.4  func/FF u_link_tx.request$_DFFE_PP_/QN to u_link_tx.u_tx_data_gate.u_icg/ENA
   ring_clk       +1598.7  func/SS ring_in_valid to u_ring.u_out_data_gate.u_icg/ENA
                    +66.1  shift/FF ring_in_valid to u_ring.u_header_gate.u_icg/ENA
   scan_clk       +3907.1  shift/SS u_link_tx.read_pointer[0]$_DFFE_PP_/QN to u_link_tx.u_tx_data_gate.u_icg/ENA
                    +83.0  shift/FF u_streamer.u_crc32.step_valid$_DFF_P_/QN to u_streamer.u_crc32.u_state_gate.u_icg/ENA

Setup fell from +36.6 ps on layout 16 to +13.9 ps, on the same port path
(desc_in_valid into the release gate's arrival registers), whose 370 ps
budget the placement of those registers decides. It is met, and was not
worked on in this release.

CI (.ci/run) on a clean clone of commit a660c28, which adds the protocol
models to the release commit, passed in 30 minutes with an empty home
folder.

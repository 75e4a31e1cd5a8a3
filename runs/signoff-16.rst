Whole sign-off runs of layout 16
================================

Layout 16 is release 4.0's layout (runs/layout-16.rst). Its configuration
is signoff/maglic_cce.toml, with the locked limits, the flow's netlist,
DEF and GDS, and release 3.0's goals (host accesses, dirty writes, cycles
per record, lookup wait and power).

Run 1: build 16b, working build, with --record
----------------------------------------------

``signoff run signoff/maglic_cce.toml --record -j 8`` in the working
build of commit 860b051 with the testbench of commit 2e91ee6, on build 16b
(the ECO stage of commit 3791261). It took 113 minutes, 69 of them in each
gate-level aging run on the routed netlist, which ran beside the other
checks. Every check passed or had nothing to judge, and the run wrote 21
figures to runs/signoff.csv::

   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  bench        19 of 19 items passed, 300 s
   PASS  coverage     4 of 4 items passed, 301 s
   PASS  lvs          7 of 7 items passed, 341 s
   PASS  slack        36 of 36 items passed, 668 s
   PASS  rtl          7 of 7 items passed, 961 s
   PASS  routing      6 of 6 items passed, 1739 s
   PASS  power        6 of 6 items passed, 2504 s
   PASS  ir           2 of 2 items passed, 2911 s
   PASS  clocks       19 of 19 items passed, 3045 s
   PASS  sdc          24 of 24 items passed, 3048 s
   PASS  drc          3 of 3 items passed, 3978 s
   PASS  mutants      2 of 2 items passed, 4140 s
   PASS  gatesim      24 of 24 items passed, 6774 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS maglic_cce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench figures were 4.999 cycles per record, 0.882 host accesses per
cycle, 1.000 dirty writes per cycle, 29 cycles of lookup wait and 1.000
reads per cycle (new, from the read_rate phase). The mutant draw caught 30
of 30 and 19 of 20 control mutants; control mutant 96 (the stale-slot
guard of the release gate's scan) survived, and 3 and 5 were equivalent and
14 and 100 set aside by the sign-off's rule. Build 16b is not released: the
start-bit change of commit 6c84a55 and the late-gate step of commit f6c00b2
followed it.

Run 2: build 16e, working build, slack, placement, size and power with --record
-------------------------------------------------------------------------------

Build 16e (commit f6c00b2, routed DEF sha256 9e90454a...) moved the
figures of the slack, placement, size and power checks, so these four were
run on it with --record in 7 minutes (a copy of the configuration
pointing at the build, with the same name, removed afterwards). They passed and renewed 8 of the
figures (committed in fba3c94)::

   PASS  size         2 of 2 items passed, 29 s
   PASS  placement    4 of 4 items passed, 32 s
   PASS  slack        36 of 36 items passed, 282 s
   PASS  power        6 of 6 items passed, 439 s
   N/A   record       8 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=61672 die_area_um2=1.0161e+05 core_area_um2=98858 cell_area_um2=13916 power_mw=170.83 period_ns=0.7407 setup_slack_ns=0.036637 hold_slack_ns=0.006778

The routing, exception and bench figures in the record are run 1's.

Run 3: clean checkout of commit fba3c94, with --release
-------------------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit fba3c94
beside a copy of the locked files, with a fresh build folder. The make
took 123 minutes and ended with status 0. The clone built the layout from
the RTL in 13 minutes, with the working build's routed DEF and GDS (sha256
9e90454a... and 7f028ac9...). The sign-off took 108 minutes, the
gate-level aging runs the longest of it, and compared all 23 recorded
figures::

   PASS  design       14 of 14 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 425 s
   PASS  bench        19 of 19 items passed, 488 s
   PASS  slack        36 of 36 items passed, 738 s
   PASS  power        6 of 6 items passed, 914 s
   PASS  rtl          7 of 7 items passed, 919 s
   PASS  ir           2 of 2 items passed, 1267 s
   PASS  routing      6 of 6 items passed, 1418 s
   PASS  clocks       19 of 19 items passed, 2908 s
   PASS  sdc          24 of 24 items passed, 2910 s
   PASS  drc          3 of 3 items passed, 3255 s
   PASS  mutants      2 of 2 items passed, 3413 s
   PASS  gatesim      24 of 24 items passed, 6428 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS maglic_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks then passed on the same build: make measure
(insertion 372.2 ps at SS, skew 40.5 / 42.8 / 51.1 ps at SS / TT / FF,
offsets within 8.4 ps of plan at SS, port registers within 19.4 ps of
their clock's mean, clock-pin slew 27.6 ps at TT, hold buffers 5.89% and
SLVT 20.66% of the cells, spares left out), the scan flush of the 40
chains (lengths 107 to 508), the four-state reset check on the RTL and
the netlist, and the equivalence proof of the routed layout against the
RTL (EQUIVALENT, exit 0).

The run's figures: setup +36.6 ps (func/SS, desc_in_valid to
u_release_gate.arrival_data), hold +6.8 ps (FF), power 170.83 mW, static
drop 2.182% on VDD and 1.439% on VSS, wire length 1.4227e+06 um, coverage
99.8% of lines and 100% of branches, mutants 30 of 30 and 19 of 20 (control
96 survives), and the bench figures of run 1. ``python3
scripts/port_groups.py --gating`` in the clone gives the worst slack of
each port group and gate enable:

::

   group         setup ps  where                          hold ps  where
   host             +63.8  func/SS host_req_wdata[334] to u_host_port.request_data[3][334]$_DFFE_PP_/D
                    +10.3  shift/FF host_req_wdata[370] to u_host_port.request_data[1][370]$_DFFE_PP_/D
   descriptors      +36.6  func/SS desc_in_valid to u_release_gate.arrival_data[1][3]$_DFFE_PP_/D
                     +8.9  shift/FF desc_out_ready to u_release_gate.output_popped$_SDFF_PP0_/D
   link TX         +280.8  func/SS u_link_tx.tx_data[79]$_DFF_P_/QN to link_tx_data[79]
                    +39.8  shift/FF u_link_tx.tx_data[199]$_DFF_P_/QN to link_tx_data[199]
   link RX         +504.9  func/SS link_rx_data[24] to u_link_rx.rx_data_q[24]$_DFF_P_/D
                    +13.6  func/FF link_rx_data[86] to u_link_rx.rx_data_q[86]$_DFF_P_/D
   ring           +1449.5  func/SS ring_out_ready to u_ring.ring_out_data[26]$_DFF_P_/D
                     +8.8  shift/SS ring_in_data[12] to u_ring.data[12]$_DFFE_PP_/D
   scan             +60.2  func/SS scan_in[24] to u_streamer.finished[12]$_DFF_P_/SI
                    +16.9  func/FF scan_in[39] to u_ring.ring_out_data[26]$_DFF_P_/SI
   
   gating checks by the enable's launch clock
   clock         setup ps  where                          hold ps  where
   core_clk         +66.9  func/SS g_bank[1].u_bank.m_valid$_SDFF_PP0_/QN to g_bank[1].u_bank.g_upper.u_state.u_gate.u_icg/ENA
                    +87.4  func/FF g_bank[1].u_bank.m_host_clean$_SDFF_PP0_/QN to u_dirty_queue.u_sequence_gate.u_icg/ENA
   link_rx_clk     +584.0  func/SS link_rx_reset_n$_DFF_P_/QN to u_link_rx.g_word_gate[3].u_gate.u_icg/ENA
                   +143.6  func/FF u_link_rx.write_pointer[1]$_SDFFE_PP0P_/QN to u_link_rx.g_word_gate[0].u_gate.u_icg/ENA
   link_tx_clk     +273.9  func/SS u_link_tx.read_pointer[2]$_DFFE_PP_/QN to u_link_tx.u_tx_data_gate.u_icg/ENA
                   +138.7  func/FF u_link_tx.remaining[2]$_DFFE_PP_/QN to u_link_tx.u_tx_data_gate.u_icg/ENA
   ring_clk       +1578.0  func/SS ring_out_ready to u_ring.u_out_data_gate.u_icg/ENA
                    +47.4  func/FF ring_in_valid to u_ring.u_header_gate.u_icg/ENA
   scan_clk       +3882.3  shift/SS u_link_tx.read_pointer[2]$_DFFE_PP_/QN to u_link_tx.u_tx_data_gate.u_icg/ENA
                    +87.4  shift/FF g_bank[1].u_bank.m_host_clean$_SDFF_PP0_/QN to u_dirty_queue.u_sequence_gate.u_icg/ENA

``make handoff`` in the clone then wrote the hand-off views whose sums
Maglic-CCE release 4.0, section Rebuilding, lists.

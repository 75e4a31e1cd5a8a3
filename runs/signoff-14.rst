Whole sign-off runs of layout 14
================================

Layout 14 is release 2.0's base layout: release 1.1's frozen outline and pins with the link pins on the
notch edges, 111 islands of spare cells, and release 2.0's RTL (runs/layout-14.rst). Its configuration is
signoff/maglic_cce.toml with the locked limits and goals on the host accesses per cycle (at least 0.876), the
writes to dirty lines per cycle (at least 1.0), the cycles per record (at most 5.0) and the lookup wait (at
most 34 cycles).

Run 1: working build of commit b902052, with --record, stopped
--------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on the first ECO of build 14f. The slack check failed on two port
paths in shift/FF, and the run was stopped after 23 minutes, so it wrote no record::

   FAIL  slack        35 of 36 items passed, 485 s
   -0.0049   slack (VIOLATED)   scan_in[14] to u_ring.response_data[7]$_DFFE_PP_/SI, shift/FF
   -0.0015   slack (VIOLATED)   host_req_wdata[431] to u_host_port.request_data[1][431]$_DFFE_PP_/D, shift/FF

Every check that had finished passed: lock, size, placement, design, structure, grid, bench, crossings,
equiv, coverage, lvs, parasitics, electrical, corners, rtl, power, ir and routing, the last with the link
pins on the notch edges. The project's measure with this run's parasitics found the clock pin of
g_bank[0].u_bank.u_data1 15.2 ps off plan (limit 15). Both misses are fixed in the ECO stage of commit
c417544 (runs/layout-14.rst, build 14f).

Run 2: working build of commit 33134d0, with --record
-----------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on the final build 14f (layout DEF sha256 fbd0c267...). The sign-off
took 68 minutes and the project's own checks 3 more. Every check passed or had nothing to judge, and the run
wrote the configuration's 20 figures to runs/signoff.csv (committed in 4fda826)::

   PASS  bench        19 of 19 items passed, 432 s
   PASS  slack        36 of 36 items passed, 489 s
   PASS  lvs          7 of 7 items passed, 499 s
   PASS  equiv        6 of 6 items passed, 629 s
   PASS  ir           2 of 2 items passed, 1535 s
   PASS  routing      6 of 6 items passed, 2329 s
   PASS  gatesim      24 of 24 items passed, 2888 s
   PASS  drc          3 of 3 items passed, 3213 s
   PASS  mutants      2 of 2 items passed, 3264 s
           note: survivor 96 (control): rtl/cce_release_gate.sv:304: 'write_pointer == read_address' stuck at 1
   PASS  sdc          24 of 24 items passed, 4092 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_line=4.999 bench_host_accesses_per_cycle=0.882 bench_hot_line_accesses_per_cycle=0.8
     bench_bank_cycles_per_line=5.01 bench_dirty_writes_per_cycle=1 bench_lookup_wait_max=29
     bench_covered_write_wait_max=12 synth_cells=78197 die_area_um2=1.0161e+05 core_area_um2=98858
     cell_area_um2=14831 wire_length_um=1.485e+06 power_mw=274.14 period_ns=0.7407 setup_slack_ns=0.014968
     hold_slack_ns=0.003611 timed_endpoints=84172 exceptions=16 excepted_endpoints=882 max_delays_ns=0.7407
   SIGNOFF PASS maglic_cce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack: setup +15.0 ps at func/SS (desc_in_valid to u_release_gate.reserved[6]), hold +3.6 ps at shift/FF
(scan_in[15] to u_ring.response_data[26]). Every path from desc_out_ready has at least +67.9 ps at func/SS
(into u_release_gate.output_popped; +88.4 into output_read, +92.2 and +96.4 into output_valid[1] and [0]).
Static drop VDD 2.164% and VSS 2.366%, both at u_dirty_queue.u_ring0. Mutants caught 30 of 30 (two more
proved equivalent) and 19 of 20 control mutants; coverage 100% of 1,112 lines and 542 branches. The bench
ran 12 runs, gatesim 24 (each from four start states) on the synthesized and the layout netlist. Equivalence
proved 857 outputs, 18,834 registers and 3,906 macro inputs.

The project's own checks on the same build, with the run's parasitics::

   insertion_delay_ps           352.0  <= 380 at SS                 pass
   clock_skew_ps SS              29.0  <= 60                        pass
   clock_skew_ps TT              23.4  <= 60                        pass
   clock_skew_ps FF              20.1  <= 60                        pass
   skew_schedule_ps               8.3  <= 15 of plan at SS          pass
   hold_buffer_area_pct          4.92  < 7, spares out              pass
   hold_buffer_area_pct all      4.86  spares in                    info
   slvt_cells_pct               20.25  <= 25, spares out            pass
   slvt_cells_pct all           19.96  spares in                    info
   spare_cells                   1443  157.0 um2                    info
   utilization_pct final         67.4  none after the floorplan     info
   utilization_pct               63.3  63 +/- 1                     pass
   SCAN FLUSH PASS: 40 chains, 556 shift cycles, lengths 107 to 492
   four-state rtl: PASS, four-state netlist: PASS
   equivalence: PASS, build/flow/eco/maglic_cce.def against the RTL at BANKS=2

Worst slack of each port group over both modes and three corners, from the run's endpoint tables
(scripts/port_groups.py; a path counts for a group where it starts or ends at one of its ports)::

   group         setup ps  where                          hold ps  where
   host             +30.7  func/SS host_req_wdata[91] to u_host_port.request_data[2][91]$_DFFE_PP_/D
                    +10.5  shift/FF host_req_wdata[431] to u_host_port.request_data[1][431]$_DFFE_PP_/D
   descriptors      +15.0  func/SS desc_in_valid to u_release_gate.reserved[6]$_SDFF_PP0_/D
                    +10.3  shift/FF desc_out_ready to u_release_gate.output_popped$_SDFF_PP0_/D
   link TX         +254.5  func/SS u_link_tx.tx_data[70]$_DFFE_PP_/QN to link_tx_data[70]
                    +41.7  shift/FF u_link_tx.tx_data[253]$_DFFE_PP_/QN to link_tx_data[253]
   link RX         +480.6  func/SS link_rx_data[94] to u_link_rx.rx_data_q[94]$_DFF_P_/D
                    +51.7  func/FF link_rx_data[16] to u_link_rx.rx_data_q[16]$_DFF_P_/D
   ring           +1319.4  func/SS ring_out_ready to u_ring.ring_out_data[2]$_DFFE_PP_/D
                    +16.6  shift/TT ring_in_data[7] to u_ring.data[7]$_DFFE_PP_/D
   scan             +62.4  func/SS scan_in[19] to u_release_gate.lookup_data[1][39]$_DFFE_PP_/SI
                     +3.6  shift/FF scan_in[15] to u_ring.response_data[26]$_DFFE_PP_/SI

Run 3: clean checkout of commit 4fda826, with --release
-------------------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` in a fresh clone of commit 4fda826 (which
adds run 2's record), with empty build and home folders and the locked files beside it. The build took 11
minutes and the sign-off 63. Every check passed, the record compared 22 of 22 items with run 2's figures,
and the layout's DEF (fbd0c267...) and GDS (c0c28b26...) equal run 2's byte for byte::

   PASS  bench        19 of 19 items passed, 237 s
   PASS  slack        36 of 36 items passed, 364 s
   PASS  gatesim      24 of 24 items passed, 2392 s
   PASS  drc          3 of 3 items passed, 2703 s
   PASS  mutants      2 of 2 items passed, 2731 s
   PASS  sdc          24 of 24 items passed, 3726 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS maglic_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same checkout gave run 2's figures: insertion delay 352.0 ps, skew 29.0,
23.4 and 20.1 ps, the schedule within 8.3 ps, hold buffers 4.92% and SLVT 20.25% (spares out), utilization
63.3% at the floorplan, the scan flush of 40 chains, both four-state checks and the equivalence proof. Every
hand-off view of ``make handoff`` equals the working build's byte for byte (sums in doc/release-2.0.rst).

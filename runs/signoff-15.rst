Whole sign-off runs of layout 15
================================

Layout 15 is the first layout of release 3.0's gated RTL: every SRAM macro
clock pin and 83 register groups behind cce_clock_gate, in release 2.0's
frozen outline, pins and spare-cell plan (runs/layout-15.rst, build 15b).
The configuration is signoff/maglic_cce.toml with the locked limits and
release 2.0's four goals. The power goal of release 3.0 (power_mw at most
246.7 mW) joined the configuration in commit df1ddc8, which the build of
run 1 did not hold, so run 1 measured power without judging it.

Run 1: working build of commit 922f741
--------------------------------------

``make signoff`` on build 15b (no --record, since the project's measure was
known to miss the hold-buffer share). The sign-off took 92 minutes, 88 of
them in the gate-level runs, and gave "SIGNOFF FAIL maglic_cce (not signed
off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt,
levels, faults"::

   PASS  slack        36 of 36 items passed, 398 s
   PASS  bench        19 of 19 items passed, 598 s
   PASS  power        6 of 6 items passed, 831 s
   PASS  ir           2 of 2 items passed, 1272 s
   PASS  clocks       19 of 19 items passed, 2321 s
   PASS  sdc          24 of 24 items passed, 2322 s
   PASS  drc          3 of 3 items passed, 3044 s
   PASS  mutants      2 of 2 items passed, 3224 s
   PASS  gatesim      24 of 24 items passed, 5255 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       17 of 22 items passed, 0 s
           fail cell_area_um2: 13729, recorded as 14831 (within 297)
           fail excepted_endpoints: 884, recorded as 882 (within 0.02)
           fail power_mw: 170.66, recorded as 274.14 (within 5.48)
           fail synth_cells: 60405, recorded as 78197 (within 1.56e+03)
           fail wire_length_um: 1.407e+06, recorded as 1.485e+06 (within 2.97e+04)

Every other check passed: lock, placement, size, structure, design, grid,
crossings, coverage (99.8% of lines, 100% of branches), equiv, lvs,
parasitics, electrical, corners, rtl, macros, routing, constrained and
exceptions. Mutants: 29 of 30 and 19 of 20 caught (survivors 32 and 96).
The record check compares with release 2.0's record in runs/signoff.csv,
and the five figures that fail are those that the gates move on purpose.
The record is renewed with --record by a run that passes, so it stands in
signoff/pending until then. Worst setup +8.0 ps (func/SS, desc_in_valid to
u_release_gate.lookup_first), worst hold +8.5 ps (func/FF, a scan input of
u_streamer.record), static IR drop 1.797% on VDD and 1.613% on VSS.

The power check gave 170.66 mW on the sustained workload against release
2.0's 274.14 (runs/power.rst, run 2). The worst gating checks of each clock
domain, read from the endpoint tables of every mode and corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst enable setup (ps)
     - Worst enable hold (ps)
   * - core_clk
     - +52.7 (func/SS, g_bank[1].u_bank.g_upper.u_data2.u_gate)
     - +89.9 (func/FF, u_release_gate.u_queue1.u_read_gate)
   * - link_tx_clk
     - +321.4 (func/SS, u_link_tx.u_tx_data_gate)
     - +144.0 (func/FF, the same gate)
   * - link_rx_clk
     - +608.9 (func/SS, u_link_rx.g_word_gate[3])
     - +147.0 (func/FF, u_link_rx.g_word_gate[4])
   * - ring_clk
     - +1,576.4 (func/SS, u_ring.u_out_data_gate)
     - +55.8 (shift/FF, u_ring.u_header_gate)

The worst slack of each port group (scripts/port_groups.py):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup (ps)
     - Hold (ps)
   * - host
     - +43.3 (func/SS)
     - +24.6 (shift/FF)
   * - descriptors
     - +8.0 (func/SS, desc_in_valid)
     - +16.5 (shift/FF, desc_out_ready)
   * - link TX
     - +237.9 (func/SS)
     - +37.7 (shift/FF)
   * - link RX
     - +466.8 (func/SS)
     - +39.8 (func/FF)
   * - ring
     - +1,443.2 (func/SS)
     - +19.7 (shift/TT)
   * - scan
     - +78.5 (func/SS)
     - +25.6 (shift/TT)

The project's own checks on the same build: the scan flush passes on all 40
chains, the four-state reset check passes on the RTL and the synthesized
netlist, and the equivalence proof of the layout with the RTL passes. make
measure with the sign-off's parasitics passes every clock target (insertion
377.0 / 302.8 / 263.4 ps at SS / TT / FF, skew 50.6 / 46.8 / 45.5 ps,
offsets within 9.3 ps of plan at SS, core port registers within 20.2 ps of
the mean, clock-pin slew 29.3 ps at TT, SLVT 17.70%) and misses one:
hold buffers take 8.19% of the standard-cell area (limit under 7%), which
stands in signoff/pending.

Run 2: build 15c of commit 7fe75af, slack and electrical only
-------------------------------------------------------------

``signoff run signoff/maglic_cce.toml --only slack,electrical --out
build/signoff/l15c`` on build 15c, whose global-route stage no longer
repairs hold (runs/layout-15.rst)::

   PASS  electrical   13 of 13 items passed, 250 s
   PASS  slack        36 of 36 items passed, 251 s
   SIGNOFF PARTIAL maglic_cce (not signed off): 2 passed; not run: ...

Worst setup +10.1 ps (func/SS, desc_in_valid to
u_release_gate.lookup_first), worst hold +8.4 ps (func/FF), worst enable
setup +46.4 ps (g_bank[1].u_bank.u_state.u_gate) and enable hold +54.6 ps
(shift/FF, u_ring.u_header_gate). make measure with this run's parasitics
passes every target: insertion 378.9 / 305.0 / 265.7 ps at SS / TT / FF,
skew 51.1 / 47.6 / 47.0 ps, offsets within 7.7 ps of plan at SS, core port
registers within 19.2 ps of the mean, clock-pin slew 29.1 ps at TT, hold
buffers 6.56% of the standard-cell area, SLVT 17.63%. The other checks have
not run on build 15c.

Run 3: working build of commit 6631ff5 (build 15c), with --record
-----------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on build 15c, whose flow the CI run
of commit a80ef75 had reproduced (setup +11.13, hold +2.02 ps at the ECO
stage). The sign-off took 89 minutes, 88 of them to the end of the
gate-level runs, and gave "SIGNOFF FAIL maglic_cce (not signed off): 28
passed; failed: record; not applicable: frozen, antenna, rebuilt, levels,
faults"::

   PASS  slack        36 of 36 items passed, 387 s
   PASS  bench        19 of 19 items passed, 231 s
   PASS  power        6 of 6 items passed, 932 s
   PASS  ir           2 of 2 items passed, 1553 s
   PASS  clocks       19 of 19 items passed, 2134 s
   PASS  drc          3 of 3 items passed, 2815 s
   PASS  mutants      2 of 2 items passed, 2998 s
   PASS  gatesim      24 of 24 items passed, 5312 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row maglic_cce:record: remove the row
           note: 20 figures were written to runs/signoff.csv, not compared

The one failure is the row maglic_cce:record in signoff/pending, which
nothing under it failed any more: the run wrote its 20 figures to
runs/signoff.csv (--record), and the row was then removed. Every other
check passed: lock, size, placement, structure, grid, design, equiv,
crossings, coverage (99.8% of lines, 100% of branches), lvs, parasitics,
electrical, corners, rtl, macros, routing, constrained, exceptions and sdc.
The goals check passed all seven, the power goal among them: 169.99 mW on
the sustained workload (at most 246.7). Mutants: 29 of 30 and 19 of 20
caught, survivors 32 and 96 as in run 1. Worst setup +10.1 ps (func/SS,
desc_in_valid to u_release_gate.lookup_first), worst hold +8.4 ps (func/FF
and shift/FF, g_bank[0].u_bank.occupancy_seven to the scan input of
u_streamer.spacing[1]); static IR drop 1.796% on VDD and 1.641% on VSS.

The worst gating check of each clock, over both modes and three corners
(``python3 scripts/port_groups.py --gating``, by the clock of the register
or port that launches the enable):

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst enable setup (ps)
     - Worst enable hold (ps)
   * - core_clk
     - +46.4 (func/SS, g_bank[1].u_bank.u_state.u_gate)
     - +92.0 (func/FF, u_release_gate.u_queue1.u_read_gate)
   * - link_tx_clk
     - +329.4 (func/SS, u_link_tx.u_tx_data_gate)
     - +144.2 (func/FF, the same gate)
   * - link_rx_clk
     - +607.8 (func/SS, u_link_rx.g_word_gate[3])
     - +149.2 (func/FF, u_link_rx.g_word_gate[4])
   * - ring_clk
     - +1,577.4 (func/SS, u_ring.u_out_data_gate)
     - +54.6 (shift/FF, u_ring.u_header_gate)
   * - scan_clk (shift)
     - +3,937.8 (shift/SS, u_link_tx.u_tx_data_gate)
     - +92.0 (shift/FF, u_release_gate.u_queue1.u_read_gate)

The worst slack of each port group (scripts/port_groups.py):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup (ps)
     - Hold (ps)
   * - host
     - +42.8 (func/SS, host_req_wdata[274])
     - +12.2 (shift/FF, host_req_wdata[4])
   * - descriptors
     - +10.1 (func/SS, desc_in_valid)
     - +15.1 (shift/FF, desc_in_data[1])
   * - link TX
     - +226.8 (func/SS, link_tx_data[45])
     - +38.5 (shift/FF, link_tx_data[158])
   * - link RX
     - +482.7 (func/SS, link_rx_data[66])
     - +14.6 (func/FF, link_rx_data[85])
   * - ring
     - +1,443.0 (func/SS, ring_out_ready)
     - +20.6 (shift/TT, ring_in_data[7])
   * - scan
     - +81.8 (func/SS, scan_in[24])
     - +13.6 (shift/FF, scan_in[12])

The project's own checks on the same build: make measure with this run's
parasitics passes every target (insertion 378.9 / 305.0 / 265.7 ps at SS /
TT / FF, skew 51.1 / 47.6 / 47.0 ps, offsets within 7.7 ps of plan at SS,
core port registers within 19.2 ps of the mean, clock-pin slew 29.1 ps at
TT, hold buffers 6.56% of the standard-cell area with the spares left out,
SLVT 17.63%), the scan flush passes on all 40 chains (lengths 107 to 495),
the four-state reset check passes on the RTL and the netlist, and the
equivalence proof of the layout with the RTL passes.

Run 4: clean checkout of commit b1121af, --release, without the lock beside it
------------------------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit b1121af
(the renewed record, no pending row), which rebuilt the layout from the
committed files (synthesis 60,431 cells, 60.6% at the floorplan) and took
107 minutes in all, 92 of them in the sign-off. It gave "SIGNOFF PASS
maglic_cce: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults". The lock check was not applicable: "there is no
../shared/lock, so nothing was compared", since the clone did not stand
beside the locked files. Every figure of the run equals run 3's (the record
check passed 22 of 22), and the project's own checks passed: make measure
as in run 3, the scan flush on all 40 chains, the four-state reset check on
the RTL and the netlist, and the equivalence proof. Since the lock was not
compared, this run does not stand as the release run; run 5 is that run.

Run 5: the release run, clean checkout of commit b1121af beside the locked files
--------------------------------------------------------------------------------

The clean checkout of run 4, now beside a copy of the locked files (its
build kept, so the layout was not rebuilt; every stage's inputs were
unchanged), with ``make signoff SIGNOFF_ARGS=--release``. The sign-off took
93 minutes, 92 of them to the end of the gate-level runs, and gave
"SIGNOFF PASS maglic_cce: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults"::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 364 s
   PASS  bench        19 of 19 items passed, 622 s
   PASS  power        6 of 6 items passed, 728 s
   PASS  ir           2 of 2 items passed, 1573 s
   PASS  clocks       19 of 19 items passed, 2227 s
   PASS  sdc          24 of 24 items passed, 2228 s
   PASS  drc          3 of 3 items passed, 2783 s
   PASS  mutants      2 of 2 items passed, 2980 s
   PASS  gatesim      24 of 24 items passed, 5552 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS maglic_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of its report equals run 3's but the RTL simulation's time,
and scripts/port_groups.py --gating prints the same tables as for run 3
above. The project's own checks passed on the same build: make measure
gave the same report as in run 3 (insertion 378.9 ps at SS, skew 51.1 /
47.6 / 47.0 ps, offsets within 7.7 ps, port registers within 19.2 ps,
clock-pin slew 29.1 ps at TT, hold buffers 6.56%, SLVT 17.63%), the scan
flush passed on all 40 chains, the four-state reset check on the RTL and
the netlist, and the equivalence proof of the layout with the RTL.
``make handoff`` in the same checkout wrote the views whose sums
doc/release-3.0.rst lists.

Run 6: release 3.0's half of the release run of main, clean checkout of commit 477aa14
--------------------------------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 477aa14
(main, release 3.1's release note) beside a copy of the locked files. The
target signs off release 3.0 (signoff/maglic_cce.toml) and then release
3.1 (signoff/maglic_cce_eco2.toml, run 3 of runs/signoff-eco2.rst). The
clone rebuilt release 3.0's layout from the committed files in 15 minutes
(synthesis 60,431 cells, 60.6% at the floorplan), with the DEF and GDS sums
of release 3.0 (72bc643b..., 308c49b9...), and the ECO layout beside it.
Release 3.0's sign-off then took 95 minutes and gave "SIGNOFF PASS
maglic_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults"::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  bench        19 of 19 items passed, 226 s
   PASS  slack        36 of 36 items passed, 334 s
   PASS  power        6 of 6 items passed, 989 s
   PASS  ir           2 of 2 items passed, 1341 s
   PASS  clocks       19 of 19 items passed, 2549 s
   PASS  sdc          24 of 24 items passed, 2551 s
   PASS  drc          3 of 3 items passed, 3139 s
   PASS  mutants      2 of 2 items passed, 3394 s
   PASS  gatesim      24 of 24 items passed, 5933 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS maglic_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its 20 figures equal release 3.0's row of runs/signoff.csv (setup +10.1 ps,
hold +8.4 ps, power 169.99 mW, synth_cells 60,405, goals 4.999 / 0.882 / 1.000 /
29), and scripts/port_groups.py --gating on its reports prints the same
tables as for run 3 above. The project's own checks passed in 7 minutes on
the same build, with run 3's figures: make measure (insertion 378.9 ps at
SS, skew 51.1 / 47.6 / 47.0 ps, offsets within 7.7 ps, port registers
within 19.2 ps, clock-pin slew 29.1 ps at TT, hold buffers 6.56%, SLVT
17.63%), the scan flush on all 40 chains, the four-state reset check on the
RTL and the netlist, and the equivalence proof of the layout with the RTL.

Layout 15: the clock-gated netlist
==================================

Layout 15 is the first layout of the gated RTL: every SRAM macro clock pin
and 83 register groups behind cce_clock_gate (113 gates), in release 2.0's
frozen outline, pins and spare-cell plan. Synthesis gives 60,431 cells and
44,018 um2 (release 2.0: 78,223 cells, 45,963.5 um2), since the gates take
out the hold multiplexers of about 14,000 load-enabled flip-flops. The
floorplan fills 60.6% of the L-shaped core with taps (60.2% without),
against 63% at the start and release 2.0's 63.3%.

.. image:: maglic_cce_routed.png

The routed layout of build 15c, drawn by flow/image.tcl (``make
runs/maglic_cce_routed.png``) in the clean checkout of sign-off runs 4 and
5 (runs/signoff-15.rst). The notch at the north-east is left to the
mirror-link PCS.

Changes
-------

- The floorplan and scripts/check_floorplan.py stop only when a netlist
  needs more core than the frozen outline gives.
- The clock-tree stage builds the tree through the gates. A macro's gate
  takes the place of its branch's driver. A register gate stands on a gate
  tap beside the tap of the area that holds most of its flip-flops, fed from
  that tap's input, and drives a root buffer from which the tree builder
  grows its subtree. Every tap and gate is balanced to the latest branch at
  SS. The trunk, taps and gates are SLVT.
- The scan chains join the flip-flops of one gate where they can.
- The ECO stage extracts like the sign-off, reads the parasitics before the
  constraints and times a gate's inputs one at a time (runs/timer-trace.rst),
  retunes each macro clock pin's own branch through its gate, and pads port
  data pins only.

Attempts
--------

Figures from the flow's own reports, slow corner unless stated. Hold
buffers and SLVT are shares of the standard-cell area and cell count, spare
cells left out.

.. list-table::
   :header-rows: 1

   * - Build
     - What it tried
     - Stage
     - Insertion (ps)
     - Skew (ps)
     - Offsets (ps)
     - WNS / hold (ps)
     - Hold buffers
     - SLVT
   * - 15a
     - 41 gate copies by area, chains by location alone
     - ECO
     - 377.0
     - 38.9
     - 9.2
     - +19.9 / +3.1
     - 11.48%
     - 17.17%
   * - 15m
     - macro gates only, register groups ungated (a fallback, not kept)
     - ECO
     - 316.6
     - 23.6
     - 21.3 (miss)
     - +16.4 / +3.1
     - 4.33%
     - 25.16% (miss)
   * - 15b
     - no gate copies, chains grouped by gate
     - clock tree
     - 368.8
     - 40.7
     - 8.6
     - +3.1 / +5.1
     - 4.93%
     - 15.90%
   * - 15b
     -
     - global route
     - 424.9 (miss)
     - 88.4 (miss)
     - 17.0 (miss)
     - -27.9 / +5.0
     - 7.51%
     - 17.27%
   * - 15b
     -
     - ECO
     - 377.2
     - 50.7
     - 9.2
     - +8.8 / +2.0
     - 8.20% (miss)
     - 17.75%
   * - 15c
     - 15b without hold repair on global routes
     - ECO
     - 379.1
     - 51.2
     - 7.6
     - +11.1 / +2.0
     - 6.56%
     - 17.69%

Build 15a had its gates copied into each area that held a quarter or more
of a gate's flip-flops. That cut 20 ps of insertion, but the project's own
equivalence proof ended without an answer on 41 copies without a partner in
the RTL, so the copies were taken out. Its chains ran by location alone, and
of about 8,400 hold-buffer chains at the clock stage, 6,464 ended on scan
inputs: neighbouring flip-flops behind different gates sat up to 50 ps
apart at SS and 46 ps at FF. With the chains grouped by gate, hold buffers
after the clock stage fell from 6.94% to 5.03% on the same netlist.

Build 15m kept only the macro gates, as a fallback while the register
gates' tree was open. Its tree is release 2.0's, but the ECO stage's retune
of the gated macro branches moved them further off plan (a delay buffer
ahead of a gate is worth 18 to 33 ps, not the 18.7 ps that the retune
assumes), after the retune a gate's clock pin read 188 ps of slew at TT,
and the repairs on global routes took SLVT to 25.16%. It was not pursued.

Global route reads the gated tree pessimistically. On build 15b it gave
424.9 ps of insertion and 88.4 ps of skew where the clock stage gave 368.8
and 40.7 and the extracted ECO stage 377.2 and 50.7, and its repair acted on
those figures: setup repair from -27.9 ps and hold repair to 7.51% of the
cell area. The ECO stage, on the sign-off's parasitics, then inserted 1,330
more hold buffers with a 2 ps margin, where it counted 11 endpoints with
hold violations. The hold-buffer share of build 15b, 8.20%, is over the 7% limit, and
it is the one flow target that build 15b misses.

Build 15c (commit 7fe75af) leaves hold to the ECO stage, which times on
the sign-off's parasitics, and repairs only setup on global routes. Its
hold buffers come to 6.56% of the cell area, under the limit, with every
other flow figure of build 15b kept. On build 15c the sign-off's slack and
electrical checks pass and make measure with their parasitics gives hold
buffers on 6.56% of the cell area, insertion 378.9 ps at SS (1.1 ps under
the limit), skew 51.1 ps and offsets within 7.7 ps of plan (run 2 of
runs/signoff-15.rst). Sign-off run 3 of runs/signoff-15.rst judged build
15c whole and renewed the record with its figures, and run 4 signed it off
from a clean checkout with the release bars: build 15c is release 3.0's
layout (doc/release-3.0.rst).

Gate enables
------------

At placement, with ideal clocks, every gate's enable had 135 ps of setup
slack or more. On build 15c, in sign-off run 3, the worst enable setup is
+46.4 ps (func/SS, g_bank[1].u_bank.u_state.u_gate) and the worst enable
hold +54.6 ps (shift/FF, u_ring.u_header_gate); on build 15b they were
+52.8 ps (g_bank[1].u_bank.g_upper.u_data2.u_gate) and +55.2 ps. The state
macros' gates, whose enable is the deepest, read +27.1 ps at the clock
stage.

Gating plan against measurement
-------------------------------

runs/gating-plan.csv (scripts/gating_plan.py) sets each gate's predicted
saving, from the baseline's instance table and the enable's activity in
the RTL simulation of the workload, beside the saving measured on build
15b's instance table (sign-off run 1). The 30 macro clock pins were
predicted to save 81.5 mW and saved 81.3; the 83 register groups were
predicted to save 18.2 mW of internal power and saved 16.5, since the
prediction counted each register's whole internal power. In all 99.7 mW
was predicted and 97.7 measured. The clock tree saved another 5.8 mW that
the plan did not count (runs/power.rst). Build 15c's total differs from
build 15b's by 0.67 mW, in the other logic.

Against layout 14
-----------------

Sign-off figures of build 15c (run 3 of runs/signoff-15.rst) against
layout 14's (run 2 of runs/signoff-14.rst): setup +10.1 ps against +15.0,
hold +8.4 against +3.6, insertion 378.9 ps against 352.0, skew at SS 51.1
against 29.0 ps, static IR drop 1.796% / 1.641% against 2.164% / 2.366%
on VDD / VSS, with the power down from 274.14 to 169.99 mW. The paths from
desc_out_ready have +20.1 ps of setup at func/SS against layout 14's +67.9.

Open
----

- Not tried: a global-route estimate of the clock wires on the layers that
  the router gives them.
- Macro clock offsets at TT and FF lie up to 30 ps off plan, since the
  branches, gate included, are balanced at SS only. The plan's 15 ps is
  judged at SS.
- The paths from desc_out_ready have +20.1 ps of setup at func/SS, under
  the 50 ps that release 2.0 set for them (design review T4).

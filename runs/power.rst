Power records
=============

Every figure here comes from the sign-off's power check: the final netlist
with its extracted parasitics, the activity of the bench's sustained
workload (+test=workload) simulated without cell delays, mode func, corner
TT, core_clk at 740.7 ps. The window is the whole workload run (power.from_ns
and power.to_ns are not set), 15,991.371 ns. The fixed per-macro estimates
of the configuration (power.macro_mw: 256x256 6 mW, 256x128 4 mW, 256x64
2.5 mW, 256x34 1.5 mW, two-clock 128x64 2 mW, 93 mW in all) are part of the
macro power. Every later claim is compared with run 1 at this workload,
window and corner.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Command and build
   * - 1
     - 14 (release 2.0)
     - ``signoff run signoff/maglic_cce.toml --only power --out build/signoff/power-2.0``
       on the clean-checkout rebuild of commit 4fda826 made for release 2.0's
       release run (DEF fbd0c267...)

   * - 2
     - 15 (build 15b, the gated RTL)
     - the power check of sign-off run 1 of runs/signoff-15.rst, ``make signoff``
       on the working build of commit 922f741
   * - 3
     - 15 (build 15c, release 3.0's layout)
     - the power check of sign-off run 3 of runs/signoff-15.rst, ``make signoff
       SIGNOFF_ARGS=--record`` on the working build of commit 6631ff5

Run 1 gave 274.14 mW, the same figure as sign-off runs 2 and 3 of
runs/signoff-14.rst, and its instance table is identical to run 3's.

Power by part
-------------

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Run 1 (release 2.0)
     - Run 2 (layout 15, build 15b)
     - Run 3 (layout 15, build 15c)
   * - power_mw
     - 274.14
     - 170.66
     - 169.99
   * - internal_power_mw
     - 149.51
     - 52.19
     - 51.67
   * - switching_power_mw
     - 28.10
     - 21.86
     - 21.72
   * - leakage_power_mw
     - 3.53
     - 3.60
     - 3.59
   * - clock_power_mw
     - 14.34
     - 9.76
     - 9.76
   * - sequential_power_mw
     - 31.84
     - 15.37
     - 15.35
   * - combinational_power_mw
     - 21.34
     - 20.43
     - 19.78
   * - macro_power_mw
     - 206.62
     - 125.10
     - 125.10
   * - pad_power_mw
     - 0.00
     - 0.00
     - 0.00
   * - workload_ns
     - 15,991.371
     - 15,991.371
     - 15,991.371
   * - workload_energy_nj
     - 4,383.87
     - 2,729.07
     - 2,718.29

Internal, switching and leakage power add up to the instance table's
181.14 mW in run 1. Clock, sequential, combinational and macro power add up to the
total, so the macro part holds the 93 mW of fixed estimates.

Where the power goes
--------------------

The instance table of run 1, summed by kind, unit and register group by
scripts/power_table.py, is in runs/power-2.0-table.rst. Of the 113.6 mW
that the table gives the 26 macros, 109.2 mW is internal power charged on
the clock pins: 3.64 mW for each single-port macro and 7.26 mW for each
two-clock register file, the same for a macro that is selected in every
cycle as for one that is hardly used. The 18,730 registers take 31.7 mW,
about 1.6 uW each, almost all of it internal power of the clock pin, and
18,210 of them (30.6 mW) are in 131 load-enabled groups. The clock tree
takes 14.3 mW, the remaining logic 21.4 mW, and the spare flip-flops,
clocked by the core tree, 0.18 mW.

Layout 15
---------

Run 2 measures the gated RTL of release 3.0 on layout 15 at the same
workload, window and corner: 170.66 mW, 37.7% below run 1 and 76.0 mW under
the goal of 246.7 mW. Of the 103.5 mW saved, 81.5 mW is macro power, 16.5 mW
sequential, 4.6 mW clock and 0.9 mW combinational. Leakage rose by 0.07 mW with the SLVT clock
tree. Its instance table is summed in
runs/power-15-table.rst. By kind of cell, against run 1:

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - Run 1
     - Run 2
   * - macros (table only, without the fixed 93 mW)
     - 113.62
     - 32.10
   * - registers
     - 31.66
     - 15.18
   * - clock tree
     - 14.33
     - 8.49
   * - clock gates
     - 0
     - 0.30
   * - other logic
     - 21.35
     - 21.41
   * - spare cells
     - 0.18
     - 0.18

The macros' internal power fell from 109.2 to 27.9 mW, as the selects'
activity predicted (81.5 mW saved at the macro clock pins in the plan,
81.3 measured). The registers saved 16.5 mW of their internal power against
the plan's 18.2, which counted every register's whole internal power. The
clock tree saved another 5.8 mW that the plan did not count, since the
subtrees behind closed gates stop too. The other logic stayed level: the
hold multiplexers went, and buffers of the repairs came. Each gate's
predicted and measured saving is in runs/gating-plan.csv.

Build 15c
---------

Run 3 measures build 15c, the layout of release 3.0, whose global-route
stage leaves hold to the ECO stage (runs/layout-15.rst): 169.99 mW, 38.0%
below run 1 and 76.7 mW under the goal, which the sign-off's goals check
judged (run 3 of runs/signoff-15.rst). Against run 2 it is 0.67 mW lower,
almost all of it in the other logic (63,240 cells against 66,425, with
fewer hold buffers); macros, registers and clock tree are within 0.02 mW of
run 2. Its instance table is summed in runs/power-15c-table.rst. The
measured saving of each gate in runs/gating-plan.csv is still taken from
run 2.

Release 2.0 and release 3.0 side by side
----------------------------------------

Power from runs 1 to 3; cells and area from synthesis and from the
project's measure of each routed layout (runs/signoff-14.rst run 2,
runs/signoff-15.rst runs 1 and 3); IR drop from the sign-off at each run's
power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (layout 14)
     - Layout 15, build 15b
     - Release 3.0 (layout 15, build 15c)
   * - power_mw
     - 274.14
     - 170.66
     - 169.99
   * - synthesized cells (sign-off size check)
     - 78,197
     - 60,405
     - 60,405
   * - synthesized cell area (um2)
     - 45,963.5
     - 44,018.2
     - 44,018.2
   * - routed standard-cell area, spares out (um2)
     - 14,662.7
     - 13,572.4
     - 13,286.2
   * - hold buffers, share of that area
     - 4.92%
     - 8.19%
     - 6.56%
   * - SLVT, share of the cells
     - 20.25%
     - 17.70%
     - 17.63%
   * - static IR drop, VDD / VSS
     - 2.164% / 2.366%
     - 1.797% / 1.613%
     - 1.796% / 1.641%

The shares of layout 15 are taken over a smaller standard-cell area, since
the gates removed the hold multiplexers.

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

Run 1 gave 274.14 mW, the same figure as sign-off runs 2 and 3 of
runs/signoff-14.rst, and its instance table is identical to run 3's.

Power by part
-------------

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Run 1 (release 2.0)
   * - power_mw
     - 274.14
   * - internal_power_mw
     - 149.51
   * - switching_power_mw
     - 28.10
   * - leakage_power_mw
     - 3.53
   * - clock_power_mw
     - 14.34
   * - sequential_power_mw
     - 31.84
   * - combinational_power_mw
     - 21.34
   * - macro_power_mw
     - 206.62
   * - pad_power_mw
     - 0.00
   * - workload_ns
     - 15,991.371
   * - workload_energy_nj
     - 4,383.87

Internal, switching and leakage power add up to the instance table's
181.14 mW. Clock, sequential, combinational and macro power add up to the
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

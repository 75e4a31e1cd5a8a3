Maglic-CCE release 1.1
======================

Release 1.1 is release 1.0 of the block maglic_cce with one functional change,
made as an ECO on the release 1.0 routed database. The release is the commit
that adds this note. Its layout is that of commit 70acb17, which sign-off run 2
of runs/signoff-eco1.rst judged from a clean checkout with the release bars;
no later commit changes the layout or its views. The block is still one flat
hard block in ASAP7 at 1.35 GHz, with 26 SRAM macros, five clocks, two modes
(func and shift) and the same L-shaped outline, pins and clock tree.

What changed
------------

A bank of release 1.0 held back every host write while its write-back buffer
was nearly full or a retire was urgent, writes to dirty lines included. As
Maglic-CCE interface, Host port, states, only a write to a clean line waits
then: a write to a dirty line changes only the data, takes no state slot and
no buffer entry. In release 1.1 the hold-back term takes ``host_clean`` in
place of ``host_write``. At the ports, host_req_ready no longer drops for a
write to a dirty line under a full buffer or urgent retires; in the directed
run of the testbench, writes to dirty lines are taken at 1.000 per cycle there,
against 0.571 in release 1.0, and the sustained workload gives 0.880 host
accesses per cycle (0.876 in release 1.0) at 4.999 cycles per record.

Nothing else changed: ports, pins and their order, the outline, the clock tree
and the placement of every release 1.0 cell but 19 are the same. The ECO adds
54 cells (26 of the patch and 28 hold buffers) and removes none, and 192
release cells have a new size. runs/eco-1.rst describes the patch and the ECO
stage, and runs/signoff-eco1.rst the sign-off runs.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1
   * - RTL and testbench
     - release 1.0's, frozen in rtl/ and tb/, with the patches
       eco/rtl.patch (the hold-back term) and eco/tb.patch (a directed phase
       of the hotline run), which make applies to copies under build/eco1/src
   * - layout
     - the release 1.0 routed database with the netlist patch of
       flow/eco_patch.py, placed, repaired and routed by flow/functional_eco.tcl
   * - sign-off configuration
     - signoff/maglic_cce_eco1.toml, with the locked limits, a [frozen] table
       against the release 1.0 DEF and goals on the two throughput figures;
       release 1.0's configuration stays as it was

The hand-off views are the same kinds as release 1.0's (Maglic-CCE
integration notes, Hand-off views), written from the ECO layout into
build/handoff_eco1. Timing views, SDC, abstract and scan chains keep release
1.0's contents but for the figures that the ECO moved (Maglic-CCE integration
notes, Figures of the current layout).

Rebuilding
----------

From a clean checkout of the release commit, with the installed tools listed in
Tools, section Versions, and the sign-off command::

    make signoff SIGNOFF_ARGS=--release

builds the release 1.0 database from the frozen RTL, applies the ECO to it,
runs the whole sign-off of the ECO configuration and the project's own checks
on the ECO layout. ``make eco-handoff`` then writes the ECO layout's hand-off
views into build/handoff_eco1, and ``make signoff-1.0`` signs off release 1.0
on its own build.

The sha256 sums of the views of the release build, from ``make eco-handoff`` in
the clean checkout of sign-off run 2 (runs/signoff-eco1.rst), are listed below.
The working build of run 1 gave the same sums for every view, so a rebuild can
be compared by sum. The abstract and both SDC files equal release 1.0's.

::

   cdf9a24271565e6e377ceb68db3d7fce388b33b71f4a1a9857cb9fa36bb177f6  maglic_cce.def
   4f66d1ca8a91487f8a645c05cc614650b7f418fbceb7bf02f719362f414ed0b4  maglic_cce.gds
   0797204138f81d65de02e016bfb62198455165b7830f724bc0995477dc59940c  maglic_cce.lef
   59432a7696c99635961c5f89f6b011ce02e26adfc47653e35014aca266d3b0cf  maglic_cce.v
   6450ff02b19263f909a50331044f413683d74ecd1c6463b28f9ac30c9fca1fc8  maglic_cce_ss.lib
   433e1a1a410c44eda793aac2d0659cfbd70a8b855f9148c74313464ba1863c9f  maglic_cce_tt.lib
   f7c05f69dde2aab9424736baa4427cd0f1f8161351d57cdc9b3f11f64e694102  maglic_cce_ff.lib
   f9e558ab160600cbb9b0652aba4a3f086caa396014a05dff227d8431a9b618dc  maglic_cce_func.sdc
   00df047a0ce80d4b5d54b5df7812b478cd907bce6f8cdfc3e9be6a2eeeff56e9  maglic_cce_shift.sdc
   2a79e8fa851cda152bdc77f093f6f335215217ac963d84ab63e89da2ebe80980  maglic_cce.spef
   2e731a496d03390c08647ef1a6c48731cd6a93dbf614843b1af23457f7d58c5b  scan_chains.txt

The release 1.0 database under the ECO, built in the same checkout, has DEF
sha256 5eaf67249e2e7ffa3414e11905de3643dc51c09ef9ab4c180b40d71fad88488e
(release 1.0's) and GDS sha256
f958650135de224ccb092be81869aa964769effde71ba454d69c361043be2da7.

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
   * - setup and hold, both modes, SS with OCV, hold also at FF
     - >= 0
     - setup +8.5 ps, hold +5.5 ps
     - setup +8.2 ps (func/SS), hold +5.2 ps (shift/FF)
   * - port budgets
     - host 300, descriptors 370, link 450, ring 2,000 ps
     - 24 of 24 items
     - 24 of 24 items
   * - core_clk insertion delay at SS
     - <= 380 ps
     - 361.7 ps
     - 361.8 ps
   * - skew among core flip-flops, SS, TT, FF
     - <= 60 ps
     - 36.3, 31.2, 29.0 ps
     - 36.3, 31.2, 29.1 ps
   * - macro clock pins against the skew schedule at SS
     - within 15 ps
     - 12.6 ps
     - 12.7 ps (12.0 in the skew schedule report)
   * - hold buffers, share of standard-cell area
     - < 7%
     - 4.66%, 8,188 cells
     - 4.66%, 8,216 cells, 695.9 um2
   * - SLVT share of cells
     - <= 25%
     - 15.43%
     - 15.44%
   * - static IR drop per rail
     - <= 3%
     - 2.164%, 2.366%
     - 2.164%, 2.366%
   * - record interval
     - <= 5.0 cycles
     - 4.999
     - 4.999
   * - host accesses per cycle on the workload
     - >= 0.876
     - 0.876
     - 0.880
   * - writes to dirty lines per cycle beside a full buffer
     - >= 1.0
     - 0.571
     - 1.000
   * - DRC and LVS
     - clean
     - both pass
     - both pass
   * - equivalence with the RTL
     - proved
     - proved
     - proved against the patched RTL
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS (run 2, --release, clean checkout)

Known limits
------------

The SRAM macros have typical views only, so every timing figure that passes
through a macro, the Liberty views and the macro power are estimates. The
Liberty views model func mode alone.

The netlist patch was found by the values of release 1.0 terms on random
words; the equivalence proofs of the ECO layout against the patched RTL stand
behind it. In the simulator, the core_reset run of the patched testbench fails
the testbench's own 32-cycle allowance for a release-gate lookup (45 cycles);
it passes in Verilator, which the sign-off runs, and the specification gives
no lookup bound. The README lists the other known weaknesses.

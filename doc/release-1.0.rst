Maglic-CCE release 1.0
======================

Maglic-CCE is the connection-context checkpoint engine of a DPU in a
high-availability pair. Release 1.0 is the block maglic_cce as it is handed
to chip integration: one flat hard block in ASAP7 at 1.35 GHz, with 26 SRAM
macros, five clocks, two modes (func and shift) and an L-shaped outline whose
north-east quarter is left to the mirror-link PCS.

Contents
--------

The release is the commit that adds this note. Its layout is that of commit
f753955, which sign-off runs 2 and 3 judged, and later commits change only
documents and records. The RTL is frozen at commit 457c5ac, and the layout
built from it is layout 13. Every clean build
of layout 13 since commit ab778cb has given the same routed DEF.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - RTL and testbench
     - the SystemVerilog of the block, its self-checking testbench, the
       reference model and the protocol models
   * - constraints
     - the SDC of each mode, func and shift
   * - flow
     - synthesis, scan, floorplan, power grid, placement, clock tree,
       routing, ECO and hand-off scripts
   * - sign-off configuration
     - the locked limits, the configuration of the sign-off command and the
       list of open items
   * - documents
     - Maglic-CCE plan, Maglic-CCE interface, Maglic-CCE integration notes,
       Design review and Protocol models
   * - run records
     - the table of runs and the records of the runs that decided something

The hand-off views are built from the repository and are not kept in it.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - routed database
     - maglic_cce.odb, maglic_cce.def
   * - GDS
     - maglic_cce.gds
   * - abstract with the notch
     - maglic_cce.lef
   * - Liberty in func mode
     - maglic_cce_ss.lib, maglic_cce_tt.lib, maglic_cce_ff.lib
   * - routed netlist
     - maglic_cce.v
   * - parasitics
     - maglic_cce.spef
   * - constraints
     - maglic_cce_func.sdc, maglic_cce_shift.sdc
   * - scan chain list
     - scan_chains.txt
   * - skew schedule
     - skew_schedule.rpt
   * - hold-buffer report
     - hold_buffers.rpt

What each view holds and leaves out is given in Maglic-CCE integration
notes, sections Timing views and Hand-off views.

Rebuilding
----------

The release builds from a clean checkout of its commit with the installed
tools listed in Tools, section Versions, and the sign-off command. The
hand-off views, with the whole flow from synthesis to the routed database
and GDS ahead of them, are built by::

    make handoff

and are written into build/handoff. The target also checks the abstract in a
small parent and fails if a parent could not use it. The sign-off of the
release is::

    make signoff

which runs the whole sign-off and the project's own checks on the same
build. The sha256 sums of the views of the release build are listed below,
so that a rebuild can be compared with it.

::

   5eaf67249e2e7ffa3414e11905de3643dc51c09ef9ab4c180b40d71fad88488e  maglic_cce.def
   de919ae7d9133be79280c0a0c3546ab20ca4a9c576e3da6088b99ccb5d16d229  maglic_cce.gds
   0797204138f81d65de02e016bfb62198455165b7830f724bc0995477dc59940c  maglic_cce.lef
   976d40e20376fabbe1281e1b516f59b71c0c93d0a768ed45892fb41fa87f9a98  maglic_cce.v
   d2277df2aacd722b0d3252712ecd4e6f2dcf4a9f7bc58c291745e872b96827d8  maglic_cce_ss.lib
   99b28a665d01def14dbd33e83cb847b953ec7d188526673360b3bbfcea134cda  maglic_cce_tt.lib
   5f3ea182f65fcc4dbd2f32d4b4b817c3553eac9ea5fa7dcb6f1dcb1c6b9fa0ea  maglic_cce_ff.lib
   f9e558ab160600cbb9b0652aba4a3f086caa396014a05dff227d8431a9b618dc  maglic_cce_func.sdc
   00df047a0ce80d4b5d54b5df7812b478cd907bce6f8cdfc3e9be6a2eeeff56e9  maglic_cce_shift.sdc
   beace1f340fd2df1bd8a82264447223cda176a71648fa6f6da8c90e72ffc4d93  maglic_cce.spef

Three builds of the same layout gave the same DEF but three different GDS
sums, so a rebuilt GDS is compared with the release through its DEF and the
sign-off's checks of the GDS against the database, not by its sum.
The cause was the time stamps that the merge wrote into the library and
structure headers. Since commit f0d9aa4 it writes none, and two merges of
the release DEF give the same GDS, with sha256
f958650135de224ccb092be81869aa964769effde71ba454d69c361043be2da7.

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
   * - setup and hold, both modes, SS with OCV, hold also at FF
     - >= 0
     - setup +8.5 ps (func/SS), hold +5.5 ps (shift/FF)
   * - port budgets
     - host 300, descriptors 370, link 450, ring 2,000 ps
     - read in both modes, 24 of 24 items, constraint audit passed
   * - core_clk insertion delay at SS
     - <= 380 ps
     - 361.7 ps (make measure; 361.4 ps in the skew schedule report)
   * - skew among core flip-flops
     - <= 60 ps
     - 36.3, 31.2, 29.0 ps at SS, TT, FF
   * - macro clock pins against the skew schedule at SS
     - within 15 ps
     - 12.6 ps, 30 pins (estimate; 11.9 ps in the skew schedule report)
   * - hold buffers, share of standard-cell area
     - < 7%
     - 4.66%, 8,188 cells, 695.8 um2
   * - SLVT share of cells
     - <= 25%
     - 15.43%
   * - starting utilization
     - 63%
     - 63.3%
   * - static IR drop per rail
     - <= 3%
     - 2.164% and 2.366%
   * - record interval
     - <= 5.0 cycles
     - 4.999
   * - DRC and LVS
     - clean
     - both pass
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (whole run 3); the release run 2 failed only its record

Known limits
------------

The SRAM macros have typical views only, so every timing figure that passes
through a macro, the Liberty views and the macro power are estimates.

The Liberty views model func mode alone. Shift mode is closed by the block's
own sign-off and is not modelled at the boundary.

No item is open at release. Run 2, ``make signoff SIGNOFF_ARGS=--release``
of commit f753955, passed every check but the record, because run 1 had not
written the four figures of the constraint audit. Run 3, a whole run of the
same build with ``--record``, wrote them and gave SIGNOFF PASS. A release
run with the completed record has not been made yet, and is the first step
of the next release.

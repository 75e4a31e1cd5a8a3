Layout 14: spare cells and the link pins on the notch edges
===========================================================

Layout 14 is the base layout of release 2.0. It keeps release 1.1's frozen
outline and pins, is built from the RTL with release 1.1's change folded in
(commit e7998db), and adds two things: islands of spare cells for later
metal-only changes, and link pins that end on the notch edges instead of 0.1
um inside them. The builds were judged at placement and global route, and
three of them were routed in detail to show that the pins and the spares
route clean. The other RTL changes of release 2.0 are not in it.

=========  ======================================  ==========================================================
Build      Source                                  Content and last stage
=========  ======================================  ==========================================================
14-base    commit e7998db                          the flow as at release 1.1, repair on extracted
                                                   parasitics
14a        working tree after commit 82a983d       spares that repair was free to change, stopped in the
                                                   clock tree stage
14b        working tree before commit bf9f85c      spares held against repair, the notch obstruction one
                                                   spacing off the edges, global route
14c        commit 11f45cf                          as 14b, repair on extracted parasitics
14d        commit 5ac12d3, with the spare stage    the notch obstruction flush with a window at each link
           of the working tree                     pin, bank areas between the data columns, repair on
                                                   extracted parasitics
14e        commit 19e589c                          as 14d, bank areas east of the check and state macros,
                                                   repair on extracted parasitics
=========  ======================================  ==========================================================

14b and 14c gave the same figures up to global route, so only 14c is listed.
14e is the layout of the commit that carries this record: the commits after
19e589c change comments and documents only, and the flow's content stamps
rebuilt nothing past the spare stage for them.

Spare cells
-----------

The islands and the rule that places them are described in Maglic-CCE plan,
Floorplan, Spare cells. The stage flow/spare_cells.tcl puts them in after the
scan swap, before global placement, and fixes them. Build 14e has 111
islands (50 on the 36 um grid, 61 added to meet the distances) with 1,443
cells and 157.0 um2, which is 1.05% of the 14,948 um2 of other standard cells
after routing. make check-spares on the routed layout of 14e passes all 13
items:

::

   PASS spare_cells: 111 islands, 1443 cells, 157.0 um2, 1.05% of the 14947.8 um2 of other standard cells; 0 in use
   PASS spare_ties: 0 spare inputs without a tie cell, the chain pins SI, SE, CLK and QN of the spare flops aside
   PASS spare_chain: 111 spare flops with SI, SE and CLK driven and QN into a scan input

=======================  =======  ====================
Kind                     Unused   Farthest cell (um)
=======================  =======  ====================
scan flop                111      26.5
NAND2                    222      26.5
NOR2                     222      25.8
AOI21                    111      25.5
OAI21                    111      25.0
XOR2                     111      24.5
inverter                 222      25.2
buffer                   111      24.9
TIEHI                    111      25.8
TIELO                    111      25.6
=======================  =======  ====================

The limit is 30 um. The farthest cells are TX flit-store flops at the notch's
south edge. Over the cells that carry a unit's name, the farthest lies 20.0 um
from a NAND2 spare for the banks (mean 10.0 um over 4,194 cells), 19.4 um for
the release gate (mean 9.6 um over 1,056 cells) and 19.5 um for the host port
(mean 8.8 um over 4,688 cells). After flat synthesis most gates have lost
their unit's name, so these sets are mostly flops, and the bank set holds all
of both banks, not only the arbiters.

make check-spares-case sees the check fail on tests/cases/spares_untied.def,
a hand-written layout whose spare flop has D open and one NAND2 input open,
with a design gate 75 um from the island:

::

   FAIL spare_ties: 2 spare inputs without a tie cell: spare_000_flop/D, spare_000_nand0/B
   FAIL spare_distance: nand2: 2 unused, farthest cell 76.6 um away (u_gate), limit 30

In build 14a the spares were free for repair. The electrical repair after
global placement gave every tied input a tie cell of its own, 1,368 TIELO
and 456 TIEHI cells more (241.0 um2 of spares instead of 161.2), placed
beside the gates rather than in the islands. The stage now holds the tie
nets, the tie cells and the gates against repair. The spare flop stays free,
because hold repair must be able to pad its scan input like any other.

Build 14c's bank areas matched no macro, so only the release gate and host
port areas got the smaller distance. Build 14d took the channel between each
bank's data columns, but its placement put the bank's arbiter and state-slot
flops (the write-back buffer entries and the M-stage registers) 120 to 160 um
from the west edge, in the channel east of the check and state macros. 14e
takes that channel.

Scan, equivalence and LVS
~~~~~~~~~~~~~~~~~~~~~~~~~

Each spare flop's clock is the core clock mux's output, which the clock tree
stage hangs on the core trunk, so the spares are core flops (17,520 in 14e
against 17,409 in 14-base). The stitching takes them into the 36 core chains
by place like any other flop, and five chains end on a spare flop that
drives its scan output. make scan-flush on the routed netlist of 14e:

::

   SCAN FLUSH PASS: 40 chains, 556 shift cycles, lengths 107 to 492, 2 s

With scan_en at 0 a spare flop loads a constant and reaches only the next
scan input, and the gates drive nothing. The project's own proof (make
equiv) passed on the placed DEF of 14b and the routed DEFs of 14c and 14e.
The sign-off's equiv, rtl, structure and crossings checks passed on 14c, 14d
and 14e with no new entry in the configuration, because the [[inserted]]
entry for scan already holds scan_en at 0, under which the spare flops are
compared like test points that the RTL lacks. LVS compares the GDS with the database's
own netlist, which holds the spares with their outputs on no net, and passed
on all three.

Link pins at the notch
----------------------

The floorplan command that makes the L-shaped die also obstructs the part of
the bounding rectangle outside the die, on every layer, flush with the notch
edges. That obstruction is reserved to the tool and not written to the DEF,
so the floorplan's DEF showed only the block's own obstruction, 0.1 um off
the edges. Build 13a's pins touched the tool's obstruction at the edge
itself. The sign-off reads the DEF into a fresh session, and reading the
L-shaped outline there obstructs the notch flush with its edges again. The
cause therefore has two sides: a pin on the edge must not meet an
obstruction in the flow's router, and every other wire must keep the
wide-metal spacing (0.072 um on M4 to M7) from the edge, which the sign-off
checks.

The trials took the global-route database of 14-base, moved the 518 link
pins 0.1 um out onto the notch edges, changed the notch obstruction, deleted
every other signal net and routed the link nets in detail.

=====  ===================================================  ============  ===============
Trial  Obstruction of the notch on the metal layers          Violations    Wires beyond
                                                                           the outline
=====  ===================================================  ============  ===============
0      the tool's, flush, and the block's at 0.1 um         1,036         0
1      none                                                 0             0
2      the block's, one wide spacing off the edges          0             0
3      the block's, flush, with a window at each link pin   0             0
=====  ===================================================  ============  ===============

Trial 0 reproduces build 13a: one short and one end-of-line violation at
each link pin, each a zero-width marker on the notch edge.

::

   violation type: Short
           srcs: net:link_rx_data[0] obstruction:
           bbox = (143.8560, 181.5440) - (143.8560, 181.6480) on Layer M4

The first attempt (trial 2, build 14c) removed the tool's obstruction on the
metal and cut layers and set the block's own one wide spacing off the edges,
so that a pin on the edge keeps that spacing and no wire fits outside the
die. Trial 1 had shown that the outline alone keeps the routes out of the
notch: a global route of the whole 14-base design without any obstruction
there laid none of its 2,050,759 guides in the notch. Build 14c routed with
no violation in the flow, but the sign-off's routing check failed it with 16
markers, ordinary wires that the router had let come within the wide
spacing of the edges:

::

   FAIL  routing      5 of 9 items passed, 793 s
   Metal Spacing/M4: _005319_ and obstruction: ... at 143.825 187.116 um

The second attempt (trial 3, builds 14d and 14e) removes the tool's
obstruction on the metal layers only, draws the block's own flush with the
notch edges after the pins are placed, and cuts a window into it at each
link pin on the pin's layer, one wide spacing deep and one wide spacing
wider than the pin on each side. Other wires keep the spacing from the
edges, and the pins keep it from the obstruction. It took two attempts; no
third was needed.

===========================================  ===============  ===============  ===============
Figure                                       14c              14d              14e
===========================================  ===============  ===============  ===============
Router violations, route and repair          0, 0             0, 0             0, 0
Sign-off routing check                       16 markers       passes           passes
Wire shapes beyond the notch edges           0 of 2,342,891   0 of 2,364,907   0 of 2,436,004
===========================================  ===============  ===============  ===============

The sign-off's routing check does not count a pin that ends on the
obstruction, which the flow's router does. The router's checker, run on the
routed database with the flush obstruction on every layer as the sign-off
sees it, found on 14d and 14e only the 518 short and 518 end-of-line markers
of the pins and no spacing marker, where it found the 16 of the sign-off on
14c.

The abstract of 14e has no access windows, and M1 to M7 are obstructed over
the whole L. make check-abstract passes 23 of 23 items, among them:

::

   PASS abstract_pin_table: 1814 pins against the 1814 of tests/cases/pins_release_1.1.tsv, 518 of them moved or grown toward their edge by up to 0.100 um, on the table's edges and layers, in its order and at its places along the edges
   PASS abstract_route: 6 pins routed from the parent (link_tx_clk, link_tx_data[101], link_rx_clk, link_rx_data[100], host_req_line[0], desc_in_data[0]), 0 router violations

Release 1.1's pin table was written by scripts/pin_table.py from the
floorplan DEF of 14-base, whose pins are release 1.1's, and equals the table
written from release 1.1's hand-off DEF. make check-abstract-case still
fails on its three bad abstracts, which pass the new comparison, and on a
fourth, written from the abstract of 14e with link_rx_clk one M4 track along
its edge, on the comparison alone:

::

   FAIL abstract_pin_table: 7 pins against the 1814 of tests/cases/pins_release_1.1.tsv, 1 of them moved or grown toward their edge by up to 0.100 um, 1 differ: link_rx_clk at 143.456 213.744 143.856 213.768, against 143.356 213.696 143.756 213.720

Placement and global route
--------------------------

Slacks are at the slow corner on estimated parasitics, with ideal clocks at
placement. Hold-buffer and SLVT shares leave the spares out, and runs.csv
gives the cell area with them.

===========================================  ================  ================  ================  ================
Figure                                       14-base           14c               14d               14e
===========================================  ================  ================  ================  ================
Spare islands, cells, area                   none              114, 1,482,       116, 1,508,       111, 1,443,
                                                               161.2 um2         164.1 um2         157.0 um2
Setup and hold WNS at placement              +22.7, -4.6 ps    +38.4, -6.5 ps    +23.2, -4.9 ps    +23.2, -4.9 ps
Core flops, mean arrival and skew at SS      338.6, 22.4 ps    340.9, 28.9 ps    339.8, 25.7 ps    340.1, 21.8 ps
Cells and area after the clock tree          100,653,          100,308,          100,551,          100,853,
                                             14,559.5 um2      14,532.1 um2      14,537.9 um2      14,613.0 um2
Hold buffers after the clock tree            3.13%             3.09%             2.93%             2.87%
SLVT cells after the clock tree              18.48%            18.70%            18.74%            20.88%
Setup WNS at global route, before repair     -64.6 ps          -86.4 ps          -70.9 ps          -27.6 ps
Setup and hold WNS after that repair         +7.9, +4.8 ps     +18.0, +5.1 ps    +16.8, +5.0 ps    -27.6, +2.5 ps
Global-route overflow                        0                 0                 0                 0
===========================================  ================  ================  ================  ================

The global router stops on overflow and writes its congestion report only
when there is some, and no build wrote one. In 14e the setup repair at
global route reached +0.3 ps, but the tool took it back whole because, timed
in full after its hold steps, it ended worse than it began:

::

   [INFO RSZ-9930] The repair is taken back (WNS -33.652, TNS -1292.0, area +0.5%): timed in full, it ended worse than it began.

So 14e leaves global route 27.6 ps short on a host port path into a data
macro of bank 1 (u_host_port.request_data[0][60] to
g_bank[1].u_bank.u_data0.u_macro/wd_in[60]), and the repair on extracted
parasitics closes it. The builds with spares scatter on both sides of
14-base at every stage, and no cause beyond the changed placement was looked
for.

After detailed routing and the repair on extracted parasitics:

===========================================  ================  ================  ================  ================
Figure                                       14-base           14c               14d               14e
===========================================  ================  ================  ================  ================
Setup and hold WNS (flow)                    +6.1, +1.9 ps     +18.3, +5.6 ps    +17.0, +6.2 ps    +10.1, +6.5 ps
Router violations, unrouted nets             0, 0              0, 0              0, 0              0, 0
Cells and area, spares out                   104,010,          103,214,          103,637,          104,932,
                                             15,034.0 um2      14,839.0 um2      14,899.2 um2      14,936.5 um2
Hold buffers                                 4.80%             4.67%             4.62%             4.98%
SLVT cells                                   21.37%            19.77%            19.70%            20.04%
Core flops, mean arrival and skew at SS      337.0, 23.5 ps    339.1, 41.8 ps    339.4, 31.9 ps    336.3, 26.1 ps
===========================================  ================  ================  ================  ================

14-base ends 3.9 ps short of the flow's 10 ps setup guard band, which the
builds with spares meet. The SLVT share of every build lies four to six
points above release 1.1's 15.4%, with or without spares, so it follows the
folded RTL and not the spares. The spares themselves are no SLVT, and make
measure gives 19.99% of the cells of 14e without them and 19.72% with them.
No spare is a hold buffer either, and the hold-buffer share of 14e is
4.98% of the standard-cell area without the spares and 4.93% with them.
make measure judges both shares without the spares, which gives the larger
figure. (The flow's cell report leaves the tie cells out of its count, so
its SLVT share reads 20.04%.)

Utilization
-----------

The frozen outline's core is the L of 74,144 um2. With the synthesized cells,
the taps and the 26 macros it is 63.4% full at the floorplan, against the
starting target of 63%. The scan swap brings it to 65.3% and the spares of
14e to 65.5% before placement, and the placed design of 14e fills 67.0%.

Checks of build 14e
-------------------

=========================================================  ==================================================
Check                                                      Result
=========================================================  ==================================================
make check-spares, check-spares-case                       13 of 13 pass; the bad case fails as it must
make scan-flush                                            passes, 40 chains
make equiv                                                 passes
make check-abstract, check-abstract-case                   23 of 23 pass; the four bad abstracts fail
make check-floorplan, flow-ci                              pass (setup +10.09 ps, hold +6.49 ps)
sign-off placement, macros, grid, routing, structure,      9 of 9 pass (--only, own output folder)
equiv, rtl, crossings, lvs
sign-off early run on the placed DEF                       lock, placement, exceptions, constrained and sdc
                                                           pass
make measure, own extraction                               insertion 345.4 ps, skew 25.0 / 19.1 / 18.4 ps,
                                                           hold buffers 4.98%, SLVT 19.99%, skew schedule
                                                           15.6 ps off plan (MISS)
=========================================================  ==================================================

make measure reads the skew schedule from its own extraction, since no whole
sign-off run of 14e left a SPEF, and finds the clock pin of
g_bank[1].u_bank.u_data0 15.6 ps late of its planned -40 ps against the
allowed 15 ps. The flow's own report after the repair on extracted
parasitics gives 8.8 ps for the same pin. The miss has not been taken to its
cause, and 14-base was not measured this way.

Build 14f: release 2.0
----------------------

Build 14f is the layout of release 2.0. It is 14e's floorplan, spares and
pins with release 2.0's RTL (the bounded lookup and the rebuilt output
buffer of the release gate), built in full from commit 33134d0. Synthesis
gave 78,223 cells (18,730 registers). Through global route it behaved like
14e, and three changes to the ECO stage close it:

- Hold buffers off the desc_out_ready paths. Hold repair ahead of routing
  left these paths 35 to 45 ps of hold slack on the extracted wires, in up
  to five buffers, and each costs about 30 ps of setup at the slow corner.
  The stage takes buffers off while every endpoint behind them keeps 8 ps of
  extracted hold slack, and holds those paths while the following repair
  times them on global-route estimates. Four buffers came off, and the path
  into u_release_gate.output_popped went from +38.3 to +67.6 ps (flow).
- One hold buffer at each endpoint within six cells of an input port that has
  less than 12 ps of extracted hold slack, where 40 ps of setup slack allow
  it (28 endpoints). Sign-off run 1 (below) failed hold in shift/FF at
  scan_in[14] into u_ring.response_data[7] (-4.9 ps) and at
  host_req_wdata[431] (-1.5 ps), where the layout tool's timer gave +5.0
  and +4.8 ps.
- The macro clock branches are retuned from errors read by the project's
  measure of the routed layout (make macro-arrivals), which uses the
  sign-off's timer. The layout tool's timer read the clock pins of bank 0's
  u_data0 and u_data1 about 6 ps earlier against the flops, so those
  branches were left 15.2 ps off plan by the sign-off's parasitics. Ten
  branches are now retuned by one buffer each, against six before.

=============================================  ====================  ====================
Figure                                         14f, first ECO        14f, final ECO
=============================================  ====================  ====================
Setup and hold WNS (flow)                      +14.7, +4.8 ps        +14.7, +7.3 ps
Worst path from desc_out_ready (flow, SS)      +38.3 ps              +67.6 ps
Router violations, unrouted nets               0, 0                  0, 0
Skew schedule, worst pin (own measure)         17.6 ps               8.9 ps
Cells and area, spares out                     not kept              100,800, 14,662.7 um2
Hold buffers, SLVT cells (spares out)          not kept              4.92%, 20.30%
Core flops, mean arrival and skew at SS        334.6, 29.6 ps        334.6, 29.6 ps
=============================================  ====================  ====================

Sign-off run 1 of runs/signoff-14.rst judged the first ECO of 14f and was
stopped after its slack check failed on the two hold paths above; the
checks that had finished by then (placement, design, bench, lvs, equiv,
coverage, power, ir and routing among them) passed. Its parasitics also gave
the 15.2 ps schedule error. Sign-off run 2 judged the final ECO.

Not run or not checked
----------------------

The whole sign-off was not run on layout 14, so its timing, electrical,
power, drop, antenna and DRC checks, and the testbench on the final netlist,
are still open. In particular the kit's DRC deck has not yet seen the link
pins on the notch edges in the GDS. The hand-off views other than the
abstract and the netlist were not built. Trial 1, with no obstruction over
the notch at all, was routed with the link nets alone, and its result on the
whole block is inferred from 14c, not measured. The spare check reads the
connections of the DEF only: it does not check that the spares are fixed, or
that each island's inputs hang on its own tie cells. make abstract-case can
no longer write the two window cases, which need link pins that end short of
the notch edges, so those stay as written from release 1.1's abstract.

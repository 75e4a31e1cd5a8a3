Floorplan and first placement
=============================

The block is laid out as the bounding rectangle of the floorplan with its north-east quarter removed for the
mirror-link PCS. The figures below come from the first run of the full RTL at BANKS = 4 through synthesis,
floorplan, power grid, scan insertion, placement with repair and a first clock tree. Every slack is at the slow
corner (SS, 0.63 V, 100 C) on estimated wires, with ideal clocks up to placement. The SRAM macros have typical views
only and carry a 10% derate, so slacks through them are estimates.

Outline
-------

The core height holds four bank slices, each one data macro (84 um) with a 2 um keep-out above and below, rounded
up to 88.56 um on the 2.16 um step that is common to the 0.27 um rows and the 0.048 um M4 tracks of the macro pins.
The width then follows from the starting utilization of 63% over the L-shaped core, which is three quarters of
the rectangle.

=========================================  ==============
Figure                                     Value
=========================================  ==============
Macro area (26 macros)                     34,799 um2
Standard-cell area after synthesis         14,171 um2
L-shaped core at 63%                       77,817 um2
Core height (4 x 88.56 um)                 354.24 um
Core width                                 292.90 um
Notch (width x height)                     146.45 x 177.12 um
Die, with a 2.16 um margin                 297.22 x 358.56 um
Utilization at the floorplan, taps in      63.4%
=========================================  ==============

In the west half each slice holds the two data macros facing the bank channel from either side (MY to its west,
R0 to its east) and, back to back with the second data macro, the check macro with the state macro above it,
both MY and facing the east channel, with one row step between the two so that the state macro's lowest pins stay
clear of the check macro. The west half leaves 55.2 um beside the 83.2 um of macro columns and 8 um of
keep-outs, which is shared 1 : 2 : 2 between the host strip along the west edge, the bank channel and the east
channel. The four log data macros stand in two facing pairs on the south side of the south-east quadrant, with
the two log headers above the western pair, and the dirty and release queue regfiles stand as two facing pairs
just east of the banks on the south edge.

Synthesis
---------

===================  ==========  ==========
Figure               BANKS = 4   BANKS = 2
===================  ==========  ==========
Cells                97,019      77,210
Registers            21,715      18,621
Area, macros in      48,380 um2  45,993 um2
===================  ==========  ==========

Synthesis estimates core_clk 113 ps short at BANKS = 4 and 197 ps short at BANKS = 2. The planned size is
85,000 cells, which BANKS = 4 exceeds by 12,000 and BANKS = 2 falls short of by 7,800.

First placement
---------------

=========================================  =====================
Figure                                     Value
=========================================  =====================
Placed design area, macros in              52,229 um2 (67.1% of the L)
Standard cells, taps in                    126,165
Tap cells                                  12,088
Threshold mix of the cells (LVT / RVT)     27.6% / 72.4%, no SLVT
Scan flops                                 21,715
Buffers from electrical repair             2,048, the scan_en tree among them
Buffers from setup repair (added/removed)  4,016 / 6,592
Global placement overflow                  0.0986
Wire length (half perimeter)               1.44 m
Early sign-off run on the placed DEF       3 min 54 s, PARTIAL (lock, placement, exceptions, constrained, sdc pass)
=========================================  =====================

The placer's timing repair buffers scan_en as a chain of about thirty small cells along its late paths. Those
1,361 cells are removed after global placement, the electrical repair builds a tree of its own for the enable
(661 nets, about 1.25 ns from the port to the last scan enable), and the tree is kept out of timing repair.

Scan chains are stitched within each clock domain, which is found by tracing each flop's clock pin back to its
clock mux.

=============  ======  ================
Domain         Chains  Flops per chain
=============  ======  ================
core_clk       36      565 to 573
link_rx_clk    2       445 to 449
link_tx_clk    1       290
ring_clk       1       107
=============  ======  ================

Setup slack at placement:

===========  ==========  ==================
Clock        WNS (ps)    Failing endpoints
===========  ==========  ==================
core_clk     -132.6      3,408
link_tx_clk  +259.4      0
link_rx_clk  +569.6      0
ring_clk     +1,339.8    0
scan_clk     +1,519.7    0
===========  ==========  ==================

The core_clk TNS is -233.3 ns. Hold is met with ideal clocks (+19.5 ps).

Late core_clk paths
-------------------

The ten worst core_clk endpoints all start at the host_rsp_ready input, which arrives 300 ps into the cycle and
then steers the error counters of the register block (``u_regs.uncorrectable_count``,
``u_regs.corrected_count``) and the response registers of the host port (``u_host_port.response_data``). The
worst, into ``u_regs.uncorrectable_count[1]``, misses by 132.6 ps. The worst paths between registers are:

===========================================  ============================================  ==========
Start                                        End                                           Slack (ps)
===========================================  ============================================  ==========
``g_bank[3].u_bank.c_data[182]``             ``g_bank[3].u_bank.response_error[1]``        -124.2
``g_bank[0].u_bank.c_data[26]``              ``g_bank[0].u_bank.response_error[1]``        -117.9
``g_bank[1].u_bank.c_data[57]``              ``g_bank[1].u_bank.response_error[0]``        -116.9
``g_bank[3].u_bank.c_data[157]``             ``g_bank[3].u_bank.response_error[0]``        -115.5
``u_host_port.request_line[0][9]``           ``g_bank[2].u_bank.u_state.u_macro``          -115.3
``g_bank[1].u_bank.c_data[474]``             ``g_bank[1].u_bank.response_error[1]``        -114.7
``g_bank[2].u_bank.c_data[463]``             ``g_bank[2].u_bank.response_error[0]``        -114.4
``g_bank[2].u_bank.c_data[172]``             ``g_bank[2].u_bank.response_error[1]``        -114.3
``g_bank[0].u_bank.c_data[26]``              ``g_bank[0].u_bank.response_error[0]``        -109.2
``u_host_port.request_line[0][8]``           ``g_bank[3].u_bank.u_state.u_macro``          -105.1
===========================================  ============================================  ==========

The error flags are formed from all eight syndromes of the line in the C stage, and the state macro takes an
address that is decoded in the same cycle as the request leaves the host port.

Placement of the units
----------------------

The flops of the host port, the banks, the streamer, the flit packer, the TX side, the release gate, the dirty
queue and the ring node land where the plan puts them. The flops of the RX side, the acknowledgment parser and
the commit unit land south of the notch rather than on the notch's west edge. Placement regions were tried to hold
them and the bank slices, but the placer closes a region to every cell outside its group, and after flat
synthesis only the flops carry their unit's name, so the units' gates could not join them.

Clock tree, first try
---------------------

The clock tree stage builds the trees from LVT buffers with clock wires priced on M5 and leaves the macros'
clock pins out. Each macro then gets a driver of its own, hung on the nearest leaf net of the core tree or on a net
further up that leaf's path to the root where the plan asks for an earlier clock, with delay buffers in series
where the branch is still early. Setup and hold are then repaired with propagated clocks.

=========================================  =====================
Figure                                     Value
=========================================  =====================
Core flops, mean arrival at SS             376.1 ps
Spread of the core flops' arrivals         111.5 ps (303.8 to 415.3)
Macro pins within 15 ps of plan            21 of 26
Hold buffers                               1,371, 0.57% of the standard-cell area
Setup WNS, core_clk, after repair          -184.6 ps (TNS -365.7 ns)
Worst hold, after repair                   +4.8 ps
=========================================  =====================

The tree builder's own report gives 12.9 ps of skew over the core flops, but after the macros are hung and
timing is repaired the arrivals spread over 111.5 ps, so the skew target of 60 ps is missed, and the mean lies
only 4 ps inside the 380 ps limit. Whether the macro branches or the repair caused the spread was not separated.
The misses of the schedule are the data macros of bank 1 (16 ps late), the check and state macros of bank 2 (23
and 30 ps late) and one dirty-queue regfile (17.5 ps early). A trunk of its own for each offset group, taken from
the root, is the next step. The link RX input registers needed most of the hold buffers, since their data is
timed from the clock pin and the RX tree adds about 190 ps after the port's own buffer.

Routing
-------

The router finished with no violation and 1.60 m of signal wire, all on M2 to M7. Timed on global routes,
without a repair after them, core_clk misses by 270.2 ps and hold by 20.8 ps. The whole flow, from the RTL to the
routed DEF, takes 4 min 14 s on six threads, and a second run gives the same placement byte for byte.

Not run or not checked
----------------------

Parasitic extraction, repair after routing, the GDS and the full sign-off were not run, so no slack above is
signed. The M6 to M7 and M8 to M9 via pitches of the power grid follow the kit's deck but are not yet seen by the
kit's DRC.

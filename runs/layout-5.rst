Layouts 4 and 5: router violations at the regfiles
==================================================

Layout 4 reached detailed routing with no overflow and positive slack on global routes (+7.3 ps setup, +5.5 ps
hold), but the router stopped with 652 violations whose count no longer fell, and fill failed because no SLVT
filler cells were named (DPL-0050). Of the violations, 602 lay on M4 and M5 within a few microns of x = 164.6 um,
y = 0 to 80 um, which is the pin edge of the two unmirrored queue regfiles (u_dirty_queue.u_ring1 and
u_release_gate.u_queue1).

::

   violation type: Short
     srcs: net:_020882_ net:VSS
     bbox = (168.5280, 4.3680) - (168.5530, 4.3920) on Layer M4

The first diagnosis was an M5 strap of the grid 0.77 um inside that pin edge. Layout 5 moved the regfiles to put
their pin edge midway between strap pairs, and the router left 644 violations at the new edge. The strap was not
the cause.

A regfile's signal pins are 24 nm squares on its edge, 24 nm from M4 supply stripes that run across the whole
macro. Because macros stand on the 0.432 um column step, an unmirrored regfile's pins are centred on M5 tracks, and
the router drops a via into each pin whose enclosure reaches the stripe. The mirrored regfiles have their pins two
thirds of a track off the M5 grid, and the router enters those from the side, cleanly.

Fix
---

The unmirrored regfile of each queue pair stands 32 nm east of the column step, so that its pins lie between M5
tracks as the mirrored one's do. The SLVT filler and decap cells are added to the fill list.

============================  ========  ========  ========
Figure                        Layout 4  Layout 5  Layout 6
============================  ========  ========  ========
Router violations             652       644       0
Violations at the regfiles    602       598       0
============================  ========  ========  ========

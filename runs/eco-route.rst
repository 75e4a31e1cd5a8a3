ECO route: new nets on release 3.0's wiring
===========================================

Release 3.1 is wired on release 3.0's routed layout, whose core_clk
insertion delay lies 1.1 ps under its limit, so the route of the patch must
leave every other net's wiring as it is. The router, run on the routed
database, moves neighbouring wires and clock trunks to make way even where
they are marked FIXED. The ECO route therefore runs in a session of its own,
and the wiring that it makes is put into a copy of the patched DEF.

Method
------

flow/eco_route.tcl reads the patched DEF (``ECO_ROUTE_DEF``), in which the
patch stage has changed connections only, and the nets to route
(``ECO_ROUTE_NETS``, one a line). The old wiring of those nets is dropped.
Every other net is made special, and its wire is replaced by the same
segments and vias as special wiring, which the router treats as fixed
metal. Reading a DEF obstructs the whole notch again, flush with its edges,
so the session takes that obstruction off as the floorplan does and keeps
the floorplan's own, which has a window at each link pin.

The listed nets are routed on M2 and M3. Only if that pass stops or leaves
violations are M4 and M5 opened to them, and M6 and M7, which carry the
clock trunks, never are. The session then counts:

- the router's violations;
- the violations of a check of the whole layout, and those of them that
  touch a routed net;
- the pins of routed nets that their metal does not reach;
- new wires closer to a held net with a non-default rule (the 207 trunk
  and root nets of the clock tree) than that rule's spacing, which the
  router no longer sees once those nets are special wiring.

scripts/splice_routes.py takes the new wiring of the listed nets from the
session's DEF and writes it into a copy of the input (``ECO_ROUTE_OUT``),
keeping each net's connections from the input. It then reads input and
output back from disk and compares them net by net, apart from the router:
the lines outside the NETS and VIAS sections, every net's connections, and
every net's wiring. The nets whose wiring differs must be exactly the listed
nets, and every count above must be 0, or the stage fails.

scripts/clock_caps.py extracts release 3.0's routed DEF and the ECO's DEF
with flow/extract.tcl, which writes the sign-off's own parasitics, and
lists the total capacitance of every clock net before and after. A clock
net is one marked as clock, on a clock port or a clock pin, or driven by a
tree cell or a clock gate. The script fails if a clock net's wiring or
connections changed.

``make eco-route`` writes build/eco2/layout/routed.def from patched.def and
nets.txt in that folder, and ``make eco-clock-caps`` compares it with
build/flow/eco/maglic_cce.def.

Stand-in test
-------------

Release 3.1's patch stage was not yet written, so scripts/eco_route_case.py
made a stand-in on a copy of release 3.0's routed DEF (sha256 72bc643b...).
It is a test case, not a design change. The spare cells of island 24 lie
next to the release gate's head wait flag, and the flop of island 46 about
75 um away:

.. list-table::
   :header-rows: 1

   * - Pin
     - Release 3.0
     - Stand-in
   * - spare_024_inv0/A
     - spare_024_tiehigh
     - _017174_, the net of u_release_gate.head_wait[0]$_DFF_P_/QN
   * - spare_024_nand0/A
     - spare_024_tiehigh
     - spare_024_inv0_out, a new net from spare_024_inv0/Y
   * - spare_024_nand0/B
     - spare_024_tiehigh
     - spare_046_q, the net of spare_046_flop/QN
   * - remap21206/A1, remap39014/A2
     - _017174_
     - spare_024_nand0_out, a new net from spare_024_nand0/Y

Five nets were routed: the wait flag's net, the two new nets, the flop's
net and the tie net that lost three pins. The commands were::

   python3 scripts/eco_route_case.py --def build/flow/eco/maglic_cce.def \
     --out build/eco2/layout/patched.def --nets build/eco2/layout/nets.txt
   make eco-route eco-clock-caps

The first pass on M2 and M3 routed all five without a violation. The
report of the stage::

   net                                       total um      M2      M3    V1   V2
   spare_024_tiehigh                             1.76    1.57    0.20     4    2
   _017174_                                      9.04    3.19    5.85     3    9
   spare_024_inv0_out                            2.12    1.78    0.34     2    2
   spare_046_q                                  74.20   19.93   54.27     2   31
   spare_024_nand0_out                           4.48    0.81    3.67     3    4
   all                                          91.60   27.27   64.33    14   48
   violations, router: 0
   violations, layout check: 0
   violations, layout check on routed nets: 0
   violations, open pins: 0
   violations, clock rule spacing: 0
   nets with other wiring than in the input: 5 of 90078
   eco route: pass

Read back as an ordinary DEF in a new session, the routed layout also had 0
violations in the router's check and in a check of the whole layout, and
the layout tool's own wiring check found no open. The
old wait flag route had a jog on M4, so the shapes of M1 (via enclosures),
V1, M2, V2, M3, V3 and M4 differ from release 3.0.

.. list-table::
   :header-rows: 1

   * - Step (4 threads)
     - Wall time
   * - ``make eco-route``
     - 26.1 s, 1.15 GB at most
   * - of which the routing session
     - 10.7 s (detailed route 6.9 s, global route 0.4 s, layout check 1.8 s)
   * - of which the splice and the comparison
     - about 13 s
   * - ``make eco-clock-caps`` (two extractions side by side)
     - 51.1 s

Clock nets
----------

No clock net changed its wiring or connections. Their capacitance changes
only where a new wire runs beside or across a clock wire, which adds
coupling. The extraction of release 3.0's DEF gives each of its 88,461
routed nets the same total capacitance as the SPEF of release 3.0's own ECO
stage.

::

   clock nets: 2312, 0 of them not marked USE CLOCK
   total clock capacitance: 8943.36 fF before, 8943.57 fF after
   clock nets whose capacitance differs by 0.0005 fF or more: 11
   largest difference: +0.1700 fF (+4.378%) on clknet_leaf_5_clktrunk_south_east_1_tap_out, 3.8828 fF before, 4.0528 fF after
     clknet_leaf_15_clktrunk_south_east_1_tap_out                    3.8456    3.8730  +0.0274
   clock nets with changed wiring or connections: 0
   clock caps: pass

The project's own measure (scripts/measure_layout.py, with its own
extraction) gave the same clock figures on both layouts at 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Stand-in
   * - insertion delay SS / TT / FF
     - 378.9 / 305.0 / 265.7 ps
     - 378.9 / 305.0 / 265.7 ps
   * - skew outside offset groups SS / TT / FF
     - 51.1 / 47.6 / 47.0 ps
     - 51.1 / 47.6 / 47.0 ps
   * - offsets against plan at SS
     - 7.7 ps
     - 7.7 ps
   * - port registers of core_clk from the mean, SS
     - 19.2 ps
     - 19.2 ps
   * - clock-pin slew at TT
     - 29.1 ps
     - 29.1 ps

The largest change of one flop's clock arrival was +0.16 ps at SS
(g_bank[1].u_bank.dirty[471]), on the leaf net with the largest added
capacitance. 188 flops moved by more than 0.0005 ps, and the latest arrival
stayed at 378.95 ps.

Release 3.1's patch
-------------------

On the patch of eco/patch.txt (26 nets, run by ``make eco-layout`` on the
working build of commit 6cebeae) the first form of the stage routed every
net on M2 and M3 without a router violation, but the spacing check found
three new M3 wires within 36 nm of two gated clock nets with the trunks'
rule (clkgate_u_release_gate_g_lookup_gate_0__u_gate_u_icg_root_out at
138.1, 53.0 um and a root net of bank 0's entry gate 6 at 141.6, 138.0 um).
The router no longer sees that rule once those nets are special wiring.

The stage now widens each wire of a net with a non-default rule, above M1,
by the rule's extra spacing while the listed nets are routed, so that the
router keeps the rule's spacing from it. The widened wires break rules of
their own, so the router's count is read on the routed nets alone, and the
wires are put back as they were before the check of the whole layout,
which must find no violation. Release 3.0's own wires already keep the
rule's spacing from the clock wires. A first try with routing obstructions
in place of widened wires left 15,062 violations where the obstructions
overlap the held wires. The report of the stage on the patch::

   eco route: 7019 clock wires widened by their rule's extra spacing
   eco route: routed on M2 to M3
   [INFO DRT-9903] check_drc: 0 violations.
   all                                         358.91  102.72  256.19   103  242
   violations, router: 0
   violations, layout check: 0
   violations, layout check on routed nets: 0
   violations, open pins: 0
   violations, clock rule spacing: 0
   nets with other wiring than in the input: 26 of 90082
   eco route: pass

The stage took 31 s. ``make eco-clock-caps`` on the result::

   total clock capacitance: 8943.36 fF before, 8944.80 fF after
   clock nets whose capacitance differs by 0.0005 fF or more: 73
   largest difference: +0.3583 fF (+23.290%) on clknet_leaf_3_clkgate_u_regs_u_response_gate_u_icg_root_out, 1.5386 fF before, 1.8969 fF after
   clock nets with changed wiring or connections: 0
   clock caps: pass

runs/eco-2.rst gives the clock and timing figures of the ECO layout.

Failures and open points
------------------------

- Release 3.0's own DEF, read into a new session, had 1,036 violations
  where the link pins' wires touch the notch obstruction that the reading
  adds. With that obstruction taken off as the floorplan does, it has
  none.
- With M5 open from the start, the router put 89 of the 91 um on M4 and
  M5, since it weighs each layer's resistance and M4 and M5 have about half
  that of M2 and M3 per um. The first pass is held to M2 and M3 for that
  reason.
- A net that loses pins must be on the list. With the wait flag's net left
  off, its old wiring still covered remap21206/A1, the router found no
  access to that pin and stopped, and the stage failed.
- Release 3.0's leaf clock nets carry no non-default rule, and its own
  signal wires run at minimum spacing beside them (6.6 um of the 68.5 um of
  M2 and M3 of three leaf nets near the patch). The new wires do the same,
  and that and their crossings are where the added clock capacitance comes
  from. In a trial with the trunks' double spacing on the patch's nets,
  they came to 117 um with 1.2 um on M4, against 92 um, and the rule was
  not kept.
- Each check was seen to fail once: the comparison on an output with one
  more net changed, the clock comparison on a copy with one leaf segment
  moved, the open-pin count on a pin joined after routing, and the spacing
  check with the trunks' rule given to one leaf net beside the long wire.
- Not checked on the stand-in: timing of its data paths (it is not a
  functional change), the sign-off's frozen check, the GDS and the mask
  list, and antennas, for which the kit's technology LEF has no rules. The
  spacing check covers the wire segments of the trunk nets, not their vias.
- The splice reads the DEF as the layout tool writes it: each net entry
  ends on a line that ends with ';', and each via definition takes one
  line.

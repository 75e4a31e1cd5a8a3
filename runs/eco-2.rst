ECO 2: simplex release on release 3.0's layout
==============================================

Release 3.1 adds simplex release, CONTROL bit 1, and restores the setup
margin of the paths from desc_out_ready, by metal alone on release 3.0's
routed layout (layout 15, build 15c, DEF sha256 72bc643b..., GDS sha256
308c49b9...). Every cell of release 3.0 keeps its master, place and
orientation; ten spare cells are wired in and three hold buffers are
bypassed. rtl/, tb/ and the flow stay at release 3.0: eco/rtl.patch and
eco/tb.patch are applied to copies under build/eco2, and
signoff/maglic_cce_eco2.toml signs the ECO layout off.

The patch
---------

eco/rtl.patch adds the register simplex to cce_regs (cleared by a core
reset, loaded from write data bit 1 by every CONTROL write, read back on
bit 1) and one term in the release gate::

    head_release = head_present & (~(head_wait[0] & ~simplex) | reached(acked_sequence[14:0], head_tag[0]))

The patched RTL is synthesised with release 3.0's script and constraints
into build/eco2/synth/maglic_cce.v (59,507 cells), which is files.synth of
the sign-off configuration. No tool computes the layout patch: the changed
cones were read in the synthesised netlist and in release 3.0's layout
netlist and mapped by hand onto spares in eco/patch.txt, which lists each
pin moved onto a net and why. flow/spare_patch.tcl applies it to release
3.0's routed DEF and lists the nets whose pins changed.

.. list-table:: Spares in use, from ``make check-spares`` on the ECO layout
   :header-rows: 1

   * - Spare
     - Inputs and load
     - Farthest cell it joins
   * - spare_046_flop (SDFHx1)
     - D from spare_046_nor1; QN to spare_046_nor0, spare_046_inv0,
       spare_024_nand0, spare_024_oai and its next scan input
     - 74.7 um (spare_024_oai)
   * - spare_046_nor0 (NOR2)
     - write strobe of CONTROL (_053520_), flop QN; to spare_046_aoi/B
     - 8.2 um
   * - spare_046_aoi (AOI21)
     - write strobe, access_write_data[1] (_026324_), spare_046_nor0; to
       spare_046_nor1/A
     - 64.4 um (the write data's inverter)
   * - spare_046_nor1 (NOR2)
     - spare_046_aoi, core reset high (net7683); to the flop's D
     - 11.9 um
   * - spare_046_inv0 (INV)
     - flop QN; simplex to spare_059_aoi/A2
     - 35.9 um
   * - spare_059_inv0 (INV)
     - complement of read data bit 1 (_055193_); to spare_059_aoi/B
     - 24.9 um
   * - spare_059_aoi (AOI21)
     - CONTROL select (_039652_), simplex, read data bit 1; to _096722_/B,
       the reset NOR of u_regs.access_read_data[1]
     - 35.9 um
   * - spare_024_inv0 (INV)
     - wait flag QN (_017174_); to spare_024_nand0/A and spare_024_oai/B
     - 8.3 um
   * - spare_024_nand0 (NAND2)
     - head_wait[0], flop QN; to remap21206/A1 and remap39014/A2
     - 72.9 um (the flop)
   * - spare_024_oai (OAI21)
     - _049138_, flop QN, head_wait[0]; to _094103_/A
     - 74.7 um (the flop)

In all one flop, two NOR2, two AOI21, one OAI21, one NAND2 and three
inverters, in islands 24, 46 and 59. Every gate lies within 12 um of the
release cell that it joins on its own side. The long distances are the
flop's QN, which runs 77 um on M2 and M3 from island 46 beside the register
block to island 24 beside the release gate, and the read-back's and the
write data's nets, which join logic 36 and 64 um away. The unused inputs of
the used gates (spare_046_aoi, spare_059_aoi and spare_024_oai use all of
theirs) stay on their ties, and the unused outputs of the islands stay
open. The spare check on the ECO layout passes its 17 items, with the used
cells left out of the reach figures::

   PASS spare_cells: 111 islands, 1443 cells, 157.0 um2, 1.18% of the 13286.2 um2 of other standard cells; 10 in use (aoi21 2, flop 1, inv 3, nand2 1, nor2 2, oai21 1) in 3 islands (spare_024, spare_046, spare_059)
   PASS spare_flop_use: 0 spare flops half in use, 1 in use with D from logic and QN beyond its next scan input
   PASS spare_distance: flop: 110 unused, farthest cell 30.0 um away (_096367_), limit 30
   PASS spare_distance: aoi21: 109 unused, farthest cell 30.6 um away (_083817_), limit 30, met with the 2 in use counted; 23 cells beyond it, by place below
   aoi21 reach lost around spare_059_aoi (141.8, 145.9): 23 cells in x 145.5 to 150.8, y 141.6 to 146.2 um, farthest 30.6 um at (148.2, 144.0) (_083817_)

The AOI21 of island 59 was the nearest to 23 cells east of it, which now
lie up to 30.6 um from an unused AOI21, 0.6 um past the 30 um reach.


The project's own equivalence proof (``make eco-equiv``) compares the layout
netlist with the patched RTL, with spare_046_flop renamed to
u_regs.simplex$_SDFFE_PP0P_ in its copy of the netlist (eco/pairs.txt). The
flop stores simplex itself, as every scan flop of the layout stores its RTL
register, and its QN is the complement. The first form of the patch left
the wait flag's next-state gate _094103_ on the flag's QN, and the proof
did not close (exit 2, the next state of head_wait[0] undecided): synthesis
had formed the kept term hw0 & ~reached without the pop, which holds only
while a waiting head cannot leave. spare_024_oai adds the pop to that term,
and the proof then passed in 28 s. A patch that stores the complement
(tests/cases/eco2_complement_patch.txt, the same function at the ports)
fails the proof, which ``make eco-equiv-bad`` requires.

desc_out_ready
--------------

On release 3.0 the port's input buffer drives three branches, each with its
own chain of hold buffers (Maglic-CCE plan, Simplex release ECO). The worst
hold path through every one of those buffers starts at desc_out_ready, and
the ECO stage's trim budgets an endpoint's worst hold over all its paths,
so it took none off. Budgeted on the port's paths alone, one buffer of each
branch can go: at shift/FF each costs 12 to 16 ps of hold, where the
branches had 32.7 to 39.5 ps, and at func/SS each gives 31 to 41 ps of
setup. The bypassed buffer keeps its input and its output is left open.

The first attempt bypassed the first buffer of the output_valid branch,
hold35368, which hangs on the port's own net. That net was then rerouted
to 63 um, and a trial route read setup at func/SS of +39.5 to +48.2 ps on
the four endpoints (project's timer, sign-off's extraction, no OCV): the
longer net cost every branch about 18 ps. The second attempt bypassed the
second buffer of that branch, hold35369, so that the port's net keeps its
wiring, and reached the figures below in the sign-off's own timer.

.. list-table:: Paths from desc_out_ready, sign-off slack run of the ECO layout (build/signoff/eco2_slack) against release 3.0's run
   :header-rows: 1

   * - Endpoint
     - Bypassed
     - Setup func/SS, 3.0 / 3.1
     - Hold shift/FF, 3.0 / 3.1
   * - u_release_gate.output_popped
     - hold35553
     - +25.0 / +54.8 ps
     - +32.6 / +17.1 ps
   * - u_release_gate.output_valid[0]
     - hold35369
     - +20.1 / +59.2 ps
     - +39.5 / +24.8 ps
   * - u_release_gate.output_valid[1]
     - hold35369
     - +24.4 / +63.5 ps
     - (more than 39.5) / +21.8 ps
   * - u_release_gate.output_read
     - hold41365
     - +35.4 / +62.2 ps
     - +36.4 / +26.0 ps

Setup from the port is at least +54.8 ps at func/SS, above the 50 ps that
release 2.0 set, and hold stays above the ECO stage's 8 ps in every mode and
corner (func/FF +33.0 ps, shift/TT +40.3 ps).

Nets and route
--------------

The patch moves 38 pins. 26 nets change their connections and are routed
again by the ECO route (runs/eco-route.rst), all on M2 and M3, 360.6 um in
all, and the three output nets of the bypassed buffers lose all their pins
and their wiring. Every other net keeps release 3.0's wiring, which the
route stage checks net by net against its input. The longest new wires are
the flop's QN (77.2 um), access_write_data[1] to island 46 (66.7 um), the
CONTROL select to island 59 (48.7 um) and simplex to island 59 (38.0 um).
The router left no violation on the routed nets, and the check of the whole
layout found none. No clock net changed its wiring, and the clock nets'
extracted capacitance rose by 1.44 fF in all, at most 0.36 fF on one leaf
net of the register block's response gate.

Timing and clocks
-----------------

The sign-off's slack and electrical checks on the ECO layout
(build/signoff/eco2_slack, before the whole runs) passed with setup
+10.1 ps at func/SS (desc_in_valid to u_release_gate.lookup_first) and hold
+8.4 ps at FF, release 3.0's figures to 0.1 ps. The new logic's paths:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - u_ring.access_write_data[1] to spare_046_flop/D, hold at FF
     - +69.7 ps
   * - spare_046_flop to u_regs.access_read_data[1]/D, hold at FF
     - +86.3 ps
   * - u_ring.access_address[2] to spare_046_flop/D, setup at func/SS
     - +210.5 ps
   * - u_commit.epoch[1] to u_regs.access_read_data[1]/D, setup at func/SS
     - +94.1 ps
   * - u_release_gate.pending_address[1] to head_wait[0]/D, setup at func/SS
     - +72.1 ps
   * - spare_046_flop through spare_024_nand0, setup at func/SS
     - +127.3 ps (project's timer, trial route)

Hold into the spare flop's D at FF has 69.7 ps, so no spare buffer or
inverter pads it. The release term sits on the wait flag's branch and adds
nothing to the release gate's worst path.

The clock figures of the ECO layout, from the project's measure with the
sign-off's parasitics of release 3.1's run 1, equal release 3.0's: insertion
delay 378.9 / 305.0 / 265.7 ps at SS / TT / FF, skew 51.1 / 47.6 / 47.0 ps,
macro clock pins within 7.7 ps of plan at SS (20.4 and 30.5 ps at TT and
FF, as in release 3.0), port registers of core_clk within 19.2 ps of their
mean at SS and clock-pin slew 29.1 ps at TT. The added clock capacitance
(1.44 fF, 0.36 fF at most on one leaf net) moves no figure by 0.1 ps.

Frozen check and masks
----------------------

The sign-off's frozen check compares the ECO layout with release 3.0's
routed DEF, with keep = ports, pins, pin_order, outline, clock_tree,
placement and base_layers and no except list::

   PASS  frozen       7 of 7 items passed, 142 s
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 29

``make eco-masks`` compares release 3.0's GDS, the one whose sum the ECO's
start checks, with release 3.1's, layer by layer (XOR of the top cell).
Ten masks change: M2, V1, V2, M3, V3, M4, V4, M5, V5 and M6. Every layer
below M1's wires (well, fin, gate, active, selects, LIG, LISD, V0) and M1
itself, V6 to V8, M7 to M9 and the pin and label layers are unchanged. The
new wiring lies on M2 and M3 only. M4 to M6 and V3 to V5 change because
six nets that only gained loads (_026324_, _039652_, _049138_, _017174_,
_053520_ and _055193_) had parts of their release 3.0 wiring on M4 to M6,
which the route stage dropped when it routed each net again::

   20/0       M2         1151054        1151328       1.8928        438           0               yes
   21/0       V1         3917910        3917916       0.0188        58            0               yes
   25/0       V2         419110         419286        0.0804        248           0               yes
   30/0       M3         875588         875838        4.7264        393           0               yes
   35/0       V3         200829         200817        0.0052        12            0               yes
   40/0       M4         449413         449385        0.4063        28            0               yes
   45/0       V4         164187         164181        0.0035        6             0               yes
   50/0       M5         327056         327042        2.1497        14            0               yes
   55/0       V5         72270          72268         0.0015        2             0               yes
   60/0       M6         158910         158907        0.0061        3             0               yes
   70/0       M7         59550          59550         0.0000        0             0               no
   layers that differ: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), V4 (45/0), M5 (50/0), V5 (55/0), M6 (60/0)

A route that kept those six nets' old wiring and added only the new
branches would leave M4 to M6 and V3 to V5 as they are; it was not tried.

Picture
-------

.. image:: maglic_cce_eco2.png

runs/maglic_cce_eco2.png, from ``make eco-image`` on the ECO layout of
commit d34cdce: the whole block (left), the patch region (middle) and the
three islands in use (right). Used spares are red, release cells whose pins
moved blue, spare islands faint tan and macros grey-lilac. The new wiring
is green on M2 and orange on M3, over release 3.0's wiring of the same nets
in grey.

Tests
-----

The simplex phase joins the cases run of the directed bench top
(``+test=cases +simplex``, eco/tb.patch, runs/simplex-tests.rst). It passes
in the simulator and in Verilator on the patched RTL, at gate level on
files.synth and on the ECO layout's netlist (``make simplex-gates
SIMPLEX_NETLIST=build/eco2/layout/maglic_cce.v``), and fails on release
3.0's RTL. Every mutant of the new logic (the bit stuck at 0 and at 1, its
reset lost, its load enable, its read-back and the release term) fails it,
and the mutant check fails on a mutant that changes nothing. The phase adds
about 0.07 s to the bench in Verilator and under a second to a gate-level
run, and the aging run is left as it is.

Failures and open points
------------------------

- The first patch left the wait flag's next-state gate on the flag's QN,
  and the project's equivalence proof did not close. The sign-off had not
  yet been run on it.
- The first attempt at desc_out_ready lengthened the port's own net and
  stayed under 50 ps. It was not signed off.
- The proof's failure on the complement patch is an undecided result (exit
  2, no relation between the registers found), not a counterexample. The
  check requires only that the proof fails.
- Ten masks change, six of them only because six nets were routed again
  whole.
- One AOI21 reach of 30 um is lost by 0.6 um at 23 cells east of island 59.

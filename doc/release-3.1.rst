Maglic-CCE release 3.1
======================

Release 3.1 is release 3.0's layout (layout 15, build 15c) with one
function added and one margin restored by a metal-only ECO. Simplex
release, CONTROL bit 1, lets transmit descriptors leave without the
standby's acknowledgments, so a DPU whose pair has lost its standby keeps
sending. One hold buffer on each branch of desc_out_ready is bypassed, so
the port's paths again have the 50 ps of setup at func/SS that release 2.0
set for them. Every cell of release 3.0, spare and tie cells included,
keeps its master, place and orientation. The block is still one flat hard
block in ASAP7 at 1.35 GHz, with release 3.0's outline, pins, clock tree,
supply grid and figures. The release's layout and record are those of
commit 5e8b0f0, which sign-off run 2 of runs/signoff-eco2.rst judged from a
clean checkout beside the locked files with the release bars: "SIGNOFF
PASS maglic_cce_eco2: 30 passed; not applicable: antenna, rebuilt, levels,
faults". Later commits add documents only.

What changed
------------

Simplex release
~~~~~~~~~~~~~~~

CONTROL (0x01) gains bit 1, simplex, read back on bit 1. A core reset
clears it, a ring reset keeps it, and every CONTROL write loads both bits.
While it is 1, the release gate does not wait for acknowledgments: a
descriptor leaves in arrival order as soon as its lookup is done, as a
descriptor of a clean line does, and one that was waiting only for its
acknowledgment when the write takes effect leaves as if the acknowledgment
had arrived in that cycle. When the bit returns to 0, every descriptor
still in the block waits for its acknowledgment again. Maglic-CCE
interface, sections Register ring and Descriptors, gives the edges. With
the bit at 0 every bound and figure of release 3.0 holds, and the streamer,
the log, commit, replay and the link are unchanged.

The RTL change is eco/rtl.patch: one register in cce_regs and one term on
the head's wait flag in the release gate's release condition. rtl/, tb/
and the flow stay at release 3.0, so make still rebuilds release 3.0's
layout, and the patches are applied to copies under build/eco2.

The layout change
~~~~~~~~~~~~~~~~~

Ten of release 3.0's 1,443 spare cells carry the new logic, mapped by hand
in eco/patch.txt and applied by flow/spare_patch.tcl:

.. list-table::
   :header-rows: 1

   * - Island
     - Spares in use
     - Function
   * - 46, beside the register block
     - flop, nor0, aoi, nor1, inv0
     - the simplex register and its next value (write strobe of CONTROL,
       write data bit 1, core reset), and its true value for the read-back
   * - 59, beside the read data register
     - inv0, aoi
     - (CONTROL select & simplex) ORed into bit 1 of the read data
   * - 24, beside the release gate's head
     - inv0, nand0, oai
     - ~head_wait[0] | simplex into the head_release gates, and the pop
       into the wait flag's kept term

By kind: one flop, two NOR2, two AOI21, one OAI21, one NAND2 and three
inverters. The spare flop keeps its name, clock, scan enable and place in
its scan chain, with only its D taken off the tie, and stores simplex
itself. On desc_out_ready, hold35369, hold35553 and hold41365 are bypassed:
each keeps its input and its output is left open. The patch moves 38 pins,
26 nets are routed again on M2 and M3 (360.6 um) with every other net's
wiring kept as it was, and three nets of bypassed outputs lose their
wiring. runs/eco-2.rst gives the spares' distances, the nets and the
timing, and runs/maglic_cce_eco2.png shows the patch on the layout.

Masks
~~~~~

Ten masks change against release 3.0's GDS (308c49b9...): M2, V1, V2, M3,
V3, M4, V4, M5, V5 and M6 (``make eco-masks``). Every front-end layer,
M1, V6 to V8, M7 to M9, and the pin and label layers are unchanged. M4 to
M6 and V3 to V5 change only because six nets that gained loads were routed
again whole and had parts of their old wiring there. The sign-off's frozen
check, not this list, judges the base layers: it passes with
cells_added, cells_removed, cells_resized and cells_moved all 0 and
nets_rerouted 29.

Timing
------

Setup +10.1 ps at func/SS (desc_in_valid to u_release_gate.lookup_first)
and hold +8.4 ps at FF, both release 3.0's to 0.1 ps. Setup from
desc_out_ready at func/SS rose from +20.1 ps to +54.8 ps
(u_release_gate.output_popped), and the hold of those paths at shift/FF
fell from +32.6 to +17.1 ps. Hold into the spare flop's D at FF is
+69.7 ps, so no spare pads it. The clock tree is untouched: insertion
delay, skew, offsets, port registers and clock-pin slew are release 3.0's
(378.9 ps, 51.1/47.6/47.0 ps, 7.7 ps, 19.2 ps, 29.1 ps), and the clock
nets' extracted capacitance rose by 1.44 fF in all.

Rebuilding
----------

From a clean checkout of the release commit, beside the locked files, with
the installed tools listed in Tools, section Versions, and the sign-off
command::

    make signoff-3.1 SIGNOFF_ARGS=--release
    make eco-handoff

builds release 3.0's layout (which must have release 3.0's DEF and GDS
sums, or the ECO does not start), applies and routes the patch, runs the
whole sign-off of signoff/maglic_cce_eco2.toml and the project's own checks
on the ECO layout, and writes the hand-off views into build/handoff_eco2.
``make signoff SIGNOFF_ARGS=--release`` runs release 3.0's sign-off first
and then release 3.1's; on a clean checkout of commit 477aa14 beside the
locked files it passed both in 237 minutes (run 6 of runs/signoff-15.rst
and run 3 of runs/signoff-eco2.rst), with the same DEF and GDS sums and
figures.

The sha256 sums of the hand-off views, from ``make eco-handoff`` in the
clean checkout of run 2, are listed below. The working build of run 1 gave
the same sums for every view but the SPEF, whose header carries the date of
its extraction; the two SPEF files are equal below that line.

::

   6f0b1575d448fded04b8398190ed533dea281ee6ad4e818aae3d5b731e93482b  maglic_cce.def
   d9fa09c3e40645697ace8820b581798715c36c3fc1a1223946db7d5a8a1249d1  maglic_cce.gds
   99428ad642915387164e156dfa8580187d5b0849f3208a62ea0b721e8ac12397  maglic_cce.lef
   3dc6004249cdcafad9e42d5fc54adfae79d8310214644014dd8204459f734a86  maglic_cce.v
   bf5dd48f654cb0809edc4c2b409652701c9681a167658487e691af1480dee08b  maglic_cce_ss.lib
   ca998860d9d30660965100e0bfcddf7451908350401cb9784ddfd61014f93af3  maglic_cce_tt.lib
   94dfa05a37b058380d34a5925a82da7be302a83738a298c35e708f756d6eedc4  maglic_cce_ff.lib
   f2255f4c0766786906de2b24e1d3f305928dc695ee78ccba6653482788c17911  maglic_cce_func.sdc
   9cf4971f313eeb8bf55924eb3650d6717a9c4696a9c80ce3de8e14e0b9b63cb7  maglic_cce_shift.sdc
   f2b978c3019287be19795e717f4bdfc10ae2124621211014f7ab5c8fa1ed6801  maglic_cce.spef
   dcae8a340c5369e2467a14d393f90e48bacdd867e8d688b05284390ff83f192e  scan_chains.txt

The abstract holds release 3.0's 1,816 pins, each byte for byte, in
another order (the two supply pins first), because the ECO's database is
read from its DEF. The scan chain list is release 3.0's.

Targets and results
-------------------

Release 3.1's figures are from sign-off runs 1 and 2 of runs/signoff-eco2.rst
(equal) and the project's own checks on their builds, and release 3.0's from its release
run 5 of runs/signoff-15.rst.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 3.0
     - Release 3.1
   * - setup, both modes, SS with 5% OCV
     - \>= 0
     - +10.1 ps (func/SS)
     - +10.1 ps (func/SS, desc_in_valid to lookup_first)
   * - hold, both modes, SS with OCV and FF
     - \>= 0
     - +8.4 ps (FF)
     - +8.4 ps (FF)
   * - clock-gate enable setup and hold
     - \>= 0
     - +46.4 ps and +54.6 ps
     - +46.4 ps and +54.6 ps
   * - port budgets
     - host 300, descriptors 370, link 450, ring 2,000 ps
     - 24 of 24 items
     - 24 of 24 items
   * - setup from desc_out_ready at func/SS (release 2.0's bar)
     - \>= 50 ps
     - +20.1 ps, under the bar
     - +54.8 ps (output_popped)
   * - hold from desc_out_ready at shift/FF
     - \>= 0, 8 ps kept by the ECO stage
     - +32.6 ps
     - +17.1 ps (output_popped)
   * - frozen check against release 3.0's layout
     - cells added, removed, resized, moved 0
     - not applicable
     - 0, 0, 0, 0; 29 nets rerouted
   * - core_clk insertion delay at SS
     - <= 380 ps
     - 378.9 ps
     - 378.9 ps
   * - skew among core flip-flops, SS, TT, FF
     - <= 60 ps
     - 51.1, 47.6, 47.0 ps
     - 51.1, 47.6, 47.0 ps
   * - macro clock pins against the skew schedule at SS
     - within 15 ps
     - 7.7 ps
     - 7.7 ps
   * - registers on port paths from their clock's mean arrival
     - <= 37.0 ps (core_clk)
     - 19.2 ps (core_clk, SS)
     - 19.2 ps (core_clk, SS)
   * - clock-pin slew at TT
     - <= 60 ps
     - 29.1 ps
     - 29.1 ps
   * - hold buffers, share of standard-cell area
     - < 7%
     - 6.56% without the spares
     - 6.56% without the spares (the three bypassed buffers counted)
   * - SLVT share of cells
     - <= 25%
     - 17.63% without the spares
     - 17.63% without the spares
   * - static IR drop per rail
     - <= 3%
     - 1.796%, 1.641%
     - 1.796%, 1.641%
   * - power on the sustained workload (goal)
     - <= 246.7 mW
     - 169.99 mW
     - 169.99 mW
   * - utilization of the frozen outline's core
     - 63% at the floorplan
     - 60.6% at the floorplan, 65.5% routed
     - 60.6% at the floorplan, 65.5% routed
   * - record interval, host accesses, dirty writes, lookup wait (goals)
     - 5.0, 0.876, 1.0, 34
     - 4.999, 0.882, 1.000, 29
     - 4.999, 0.882, 1.000, 29
   * - DRC and LVS
     - clean
     - both pass
     - both pass
   * - equivalence with the RTL
     - proved
     - proved by the sign-off and by the project's own proof
     - proved against the patched RTL by the sign-off and by the project's own proof, with the spare flop paired to u_regs.simplex
   * - mutants, all and control
     - 85% and 70%
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20 (release 3.1's draw)
   * - simplex tests
     - every run
     - not applicable
     - the bench's cases run with the simplex phase, the simulator and Verilator on the RTL, both netlists, and every mutant of the new logic caught
   * - scan flush and four-state reset check
     - pass
     - pass (40 chains)
     - pass (40 chains, the used spare flop in its chain; four-state on the patched RTL and the ECO netlist)
   * - spare cells
     - about 1%, within 30 um, fixed, own ties
     - 1,443 in 111 islands, farthest 25.0 um
     - 10 in use in 3 islands, the rest fixed and on own ties, farthest from an unused spare of each kind 30.0 um (flop), and 30.6 um (AOI21) at 23 cells east of island 59
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS (run 1, --record; run 2, --release, clean checkout, 30 passed)

Known limits
------------

- Ten masks change where two (M2 and M3) and their vias would carry the
  new wiring, because the ECO route routes each changed net again whole.
- The spare flop's QN runs 77 um to the release gate's island, and one
  AOI21 reach is 0.6 um past 30 um at 23 cells east of island 59.
- The simplex phase of the bench times its releases from the ring node's
  write, with a 12-cycle allowance, not from the core cycle in which the
  write takes effect, and its edge cases rest on today's latencies.
- Clearing the bit while the standby is still lost leaves descriptors of
  written lines waiting until a core reset; firmware clears it only once
  acknowledgments arrive.
- Release 3.0's other limits stand (README, Known weaknesses), the
  insertion delay's 1.1 ps of margin among them.


Layout 16: the mended RTL
=========================

Layout 16 is the layout of release 4.0's RTL: release 3.1's simplex
release now in rtl/, the new-epoch rules of the acknowledgment parser and
commit unit, the send path that writes epoch, start and resume bits and
the CRC, the registered wait of a clean write behind a waiting lookup of
its line, and a sixth read response in the host port (Design review,
section Release 4.0). Synthesis gives about 61,700 cells, 19,275 of them
registers, and 44,280 um2 (layout 15: 60,431 cells and 44,018 um2); the
extra response entry is 514 flip-flops. The floorplan, pins, power grid,
spare plan and skew schedule are layout 15's, and the netlist fills 61.0%
of the L-shaped core with taps (layout 15: 60.6%).

.. image:: maglic_cce_routed.png

The routed layout of build 16e, drawn by flow/image.tcl (``make
runs/maglic_cce_routed.png``).

Builds
------

Figures from the flow's own reports at the ECO stage, slow corner unless
stated. Hold buffers and SLVT are shares of the standard-cell area and cell
count, spare cells left out.

.. list-table::
   :header-rows: 1

   * - Build
     - What changed
     - Insertion (ps)
     - Skew (ps)
     - Offsets (ps)
     - Clock-pin slew (ps)
     - WNS / hold (ps)
     - desc_out_ready setup (ps)
     - Hold buffers
     - SLVT
   * - 16a
     - layout 15's flow on the mended RTL
     - 351.9
     - 43.3
     - 15.1 (miss)
     - 170.3 (miss)
     - +13.4 / +2.1
     - +19.9
     - 6.00%
     - 20.77%
   * - 16b
     - a macro clock chain keeps its last delay buffer, made SLVT
     - 351.9
     - 43.3
     - 9.2
     - 41.3
     - +13.4 / +2.1
     - +19.9
     - 6.00%
     - 20.77%
   * - 16c
     - the desc_out_ready cone held during every repair
     - 351.9
     - 43.3
     - 9.2
     - 41.3
     - +13.4 / +2.1
     - +68.6
     - 6.00%
     - 20.77%
   * - 16d
     - the RTL writes the start bit only until the start is acknowledged
     - 386.4 (miss)
     - 54.6, 61.7 at FF (miss)
     - 9.0
     - 42.0
     - +37.9 / +2.0
     - +99.6
     - 6.02%
     - 20.67%
   * - 16e
     - a late register gate loses its balance delay buffer
     - 372.4
     - 40.6, 51.1 at FF
     - 8.4
     - 42.0
     - +37.9 / +2.0
     - +99.6
     - 5.90%
     - 20.73%

At global route build 16a read +13.2 ps of setup and -22.7 ps of hold with
4.07% hold buffers (layout 15c: -27.9 ps and +5.0 ps), and the ECO stage,
on the sign-off's parasitics, closed hold at +2.1 ps.

Build 16a: the ECO stage's retune took the one delay buffer off bank 0's
state-macro chain (14.7 ps late at SS), which put the gate's clock pin on
the south-west tap's net. The tap's BUFx12f then drove the gate across
135 um, with 170.3 ps of slew at its clock pin, and the extra load moved
the tap's other branches about 7 ps later, so bank 0's lower check macro
ended 15.1 ps off plan. Build 15m had shown the same slew after such a
retune (runs/layout-15.rst). In build 16b the retune keeps the last buffer
of a chain and makes it SLVT instead (flow/eco.tcl).

Build 16b: the paths from desc_out_ready read +68.8 ps of setup on the
routed database and +19.9 ps after the ECO stage. The stage holds that
cone against the repair only when it trims a hold buffer there, and on
layout 16 it trimmed none: no hold buffer of the cone lies on a path under
its 60 ps setup target. The hold repair, which times the changed nets on
global-route estimates, then reworked the cone where the extraction read
+17.5 ps of hold. Build 16c holds the cone in every repair and keeps
+68.6 ps there, over the 50 ps bar of design review T4. Nothing else moved.

Build 16d: the RTL change of the start bit (a few gates in the flit
packer) moved placement and the tree. Its setup rose to +37.9 ps, but the
streamer's record gate stood on the south-east gate tap, about 100 um from
its 640 flip-flops, and its branch, balanced to the latest on estimated
wires, came out late on the extracted ones: the 11 latest flip-flops read
386.4 ps at SS, and the FF skew 61.7 ps. Build 16e takes off the balance
delay buffer in front of every gate that feeds a core flip-flop within 4 ps
of the 380 ps limit (flow/eco.tcl), here the record gate's BUFx6f, which
brings the latest flip-flop to 372.4 ps and the FF skew to 51.1 ps with
hold repaired as before. Build 16e was first made from build 16d's routed
database and then by make from synthesis on, which gave the same routed
DEF (sha256 9e90454a...).

Open
----

- The 34-cycle lookup bound of the interface was not derived again for a
  covered write that itself waits behind an earlier descriptor's lookup of
  its line. The lookup run's worst wait is unchanged (29 cycles).
- Macro clock offsets at FF lie up to 27.2 ps off plan, since the branches
  are balanced at SS only, as on layout 15.

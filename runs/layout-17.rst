Layout 17: one copy of each start record
=========================================

Layout 17 is the layout of release 4.1's RTL, in which an epoch sends its
start record once: a resend before the start ACK begins a new epoch, both
when an answer asks for it and on a timeout or the end of a link reset
after the start record was read for sending (Design review, section
Release 4.1). The change is one flag and a few gates in the commit unit and
the acknowledgment parser. Synthesis gives 61,405 cells and 44,293 um2
(layout 16: about 61,700 and 44,280). The floorplan, pins, power grid,
spare plan and skew schedule are layout 16's, and the netlist fills 61.0%
of the L-shaped core with taps, as on layout 16.

.. image:: maglic_cce_routed.png

The routed layout of build 17b, drawn by flow/image.tcl (``make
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
   * - 17a
     - layout 16's flow on release 4.1's RTL
     - 348.7
     - 33.2, 31.1 at FF
     - 7.9
     - 41.2
     - +14.8 / +2.2
     - +46.9 (under 50)
     - 5.29%
     - 18.09%
   * - 17b
     - a hold cell at the desc_out_ready port buffer is sized back up
     - 348.7
     - 33.2, 31.1 at FF
     - 7.9
     - 41.2
     - +14.8 / +2.2
     - +77.4
     - 5.29%
     - 18.09%

At global route build 17a read -53.5 ps of setup and -19.9 ps of hold
before its repair and +15.9 ps and -0.1 ps after it, with 4.00% hold
buffers, and the ECO stage, on the sign-off's parasitics, closed hold at
+2.2 ps with 2,341 cells added.

Build 17a: the paths from desc_out_ready read +46.9 ps of setup at SS,
under the 50 ps bar of design review T4 (layout 16: +99.6). The hold repair
ahead of routing had sized the port's buffer down to HB1xp67, a hold cell,
which drove the cone's four loads with 63.8 ps of slew, so the buffer took
40.6 ps and the hold buffer behind it 52.1 ps. The ECO stage holds the cone
in its own repairs but had no step for a cell that an earlier stage changed.

Build 17b: the ECO stage tries the port buffer as BUFx3 and BUFx2 in SLVT,
then in RVT, and keeps the fastest with which every path through it keeps
8 ps of hold (flow/eco.tcl). BUFx3 SLVT left 6.1 ps of hold at shift/FF and
was refused; BUFx2 SLVT left 8.2 ps and raised setup to +77.4 ps. No other
figure of the flow's reports moved. Build 17b was made by make from
synthesis on in a side folder, whose routed DEF before the ECO stage
equalled build 17a's.

Open
----

- The 34-cycle lookup bound of the interface was not derived again for a
  covered write that itself waits behind an earlier descriptor's lookup of
  its line. The lookup run's worst wait is unchanged (29 cycles).
- Macro clock offsets at FF lie up to 28.0 ps off plan, since the branches
  are balanced at SS only, as on layouts 15 and 16.
- The port-buffer step of the ECO stage acts on desc_out_ready alone, the
  one port with a setup bar of its own.

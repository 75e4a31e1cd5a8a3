Timer trace: the ECO stage against the sign-off on layout 14
=============================================================

On release 2.0's layout (build 14f, layout DEF fbd0c267...) the ECO stage's timing and the sign-off's differed
by up to 10 ps on port hold in shift at FF and by about 6 ps on the clock arrivals of bank 0's macros. The ECO
stage therefore padded every port endpoint under 12 ps of hold and took the macro branches' errors from the
project's measure. This record traces both differences to their causes on the final DEF of 14f, with the
sign-off's own SPEF, logs and reports of run 2 (runs/signoff-14.rst) as the reference.

Each step changes one thing between the ECO stage's session and the sign-off's: parasitics, the order in which
parasitics and constraints are read, the constraints, one corner or two in a session, and the layout tool's
own timer settings. Port drivers, input slews, the macro clock pin loads, the derates, CRPR and the library
files were compared on the same paths and found equal.

Paths
-----

The sign-off's figures were reproduced to the last digit that it prints by the open timer, with the sign-off's
libraries, SPEF and constraints (hold +0.003611 ns in shift/FF, the macro offset of the project's measure).

Port hold, scan_in[15] into u_ring.response_data[26] (SI), shift at FF, in ps:

===========================================================  ================  ========  ========  =======
Session                                                      Reference          Data      Capture   Slack
                                                             register arrival   arrival   clock
===========================================================  ================  ========  ========  =======
sign-off (FF alone, shift.sdc, its SPEF read first)          338.9              410.9     391.2     +3.6
layout tool, set up as the sign-off                          339.4              411.5     391.0     +4.4
ECO stage as at release 2.0 (own extraction)                 328.1              399.5     371.1     +12.1
the same with the sign-off's SPEF                            344.1              416.2     392.1     +8.0
sign-off's SPEF read before the constraints                  339.3              411.4     392.1     +3.2
ECO stage as now                                             339.4              411.5     392.1     +3.3
===========================================================  ================  ========  ========  =======

Port hold, host_req_wdata[431] into u_host_port.request_data[1][431] (D), shift at FF: sign-off +10.5 ps;
ECO stage as at release 2.0 +16.9; with the sign-off's SPEF +14.5; with the SPEF read first +6.1, because
scan_clk's reference register was picked a second time (u_link_tx.flit_store[9][43], 335.5 ps); with one
pick +10.0; as now +10.1.

Clock pin of g_bank[0].u_bank.u_data0.u_macro at SS, midway between early and late, against the mean of the
17,550 core flops:

=====================================================  ==========  ==========  ==========
Session                                                Pin (ps)    Mean (ps)   Offset
=====================================================  ==========  ==========  ==========
sign-off's parasitics, open timer (project's measure)  297.2       340.6       -43.4
ECO stage as at release 2.0                            284.8       334.6       -49.9
ECO stage session with the sign-off's SPEF             297.3       340.6       -43.4
layout tool's extraction with -max_res 100000          286.2       336.2       -50.0
layout tool's extraction with -lef_res                 284.8       335.2       -50.5
layout tool's extraction of engine version e6c046fa    287.5       335.4       -47.9
ECO stage as now                                       297.4       340.7       -43.4
=====================================================  ==========  ==========  ==========

At FF the same pin reads -33.1 ps by the sign-off's parasitics, -39.9 before and -33.0 now. Stage by stage,
the cells of that branch differ by less than 2 ps between the two extractions, and the wires make the
difference (early capture clock of the setup check into ce_in, SS)::

   stage                                         cell or wire delay (ps), own extraction / sign-off's
   wire to clkmacro_south_west_tap/A             10.87 / 16.51
   clkmacro_south_west_tap                       38.61 / 38.38
   wire to clkmacro_..._u_data0_u_macro_delay1/A 16.64 / 23.09
   delay1, delay2                                29.70, 17.55 / 30.92, 17.68
   arrival at the clock pin                      1006.12 / 1018.05

The net into the macro tap (clktrunk_south_west_1_out) holds about the same total in both files, 17.8 fF
against 18.9 fF. The layout tool's extraction splits its 1 kohm run into 20 pieces of about 50 ohm with the
capacitance spread along them. The sign-off's keeps the run as one 987 ohm resistor, with 2.1 fF at its near
end and 2.1 fF plus 13.7 of the net's 14.3 fF of coupling at its far end, which delays the far end by about
6 ps more.

Causes
------

Three causes add up, and each was confirmed by changing it alone.

The ECO stage took its parasitics from the layout tool's own extraction. Over all nets that extraction gives
6% more capacitance than the sign-off's (15% at the median net), and 2% less capacitance and 1% less
resistance on the clock nets, but it
distributes a long wire's load differently, as above. That moved bank 0's macro clock pins 6.4 ps early of the
flops at SS, and port hold in shift/FF 4.2 ps optimistic. None of three further settings of the layout tool's
extraction came within 4 ps of the sign-off's arrivals (table above). The open extractor that the sign-off
runs, given the platform's via resistances (17.2, 11.8, 8.2 and 6.3 ohm, which the technology LEF lacks),
writes the sign-off's SPEF byte for byte.

The ECO stage read its constraints before any parasitics. Each port budget counts from the register nearest
the mean clock arrival, and that register is picked when the constraints are read, here on bare pins. At FF
the pick (u_commit.written_sequence[0]) arrived 5.2 ps after the sign-off's, which made every port's hold in
shift 5 ps optimistic. Within constraints/flow.sdc, scan_clk's register was picked a second time after
scan_mode had a scan_clk input delay, and since the flow leaves scan_mode free, the timer then counted that
input's arrival through the clock muxes as a scan_clk arrival. The second pick was 3.9 ps early.

The layout tool times two inputs of a gate that carry one signal as switching together, and the sign-off's
timer takes them one at a time. Behind the host port's first-stage registers an AO32 has A2 and A3 on one
net; its A2 to Y fall read 22.4 ps in the layout tool against 33.1 ps in the sign-off, with equal slew and
load. That made the shift hold of those D inputs up to 12 ps pessimistic.

Fix
---

- flow/extract.tcl runs the open extractor with the platform's via resistances, and the ECO stage reads the
  SPEF that it writes, before and after its repairs. The project's measure sets the same resistances, and on
  14f's final DEF its own extraction now equals the sign-off's SPEF net for net and gives the same schedule
  report.
- The ECO stage reads constraints/flow.sdc after the parasitics, and the hand-off sessions (flow/one_corner.tcl)
  read the parasitics before the constraints. flow.sdc picks scan_clk's reference register once. Release 2.0's
  hand-off SDC of shift mode counts from g_bank[1].u_bank.c_sequence[12], which arrives 10.0 ps after the mean
  of the core flops at SS on the sign-off's parasitics (1.8 ps for the func SDC's register). On the layout of
  the new ECO stage the hand-off session picks a register 0.9 ps before the mean, as close as the sign-off's.
- The stages that are judged against the sign-off (ECO and hand-off views) source the layout tool's timer
  setting of tools/timing.tcl, which times a gate's inputs one at a time.
- With the ECO stage now reading the sign-off's figures, port endpoints are padded below 2 ps of hold, the
  repair's own margin, instead of 12 ps.

Agreement over all endpoints of 14f's final layout, ECO stage's session minus sign-off (worst of func and shift
at FF for hold, at SS for setup):

========================================================  ==========================  ==========================
Endpoints                                                 Before                      Now
========================================================  ==========================  ==========================
1,177 port endpoints (within six cells of an input), hold  -5.4 to +10.6 ps            -0.6 to +0.4 ps
worst 1,000 by the sign-off, hold                          -0.7 to +9.8 ps             -0.6 to +0.1 ps
worst 1,000 by the sign-off, setup                         -21.7 to +17.2 ps           -0.5 to +0.4 ps
worst hold, ECO stage / sign-off                           +7.3 / +3.6 ps              +3.3 / +3.6 ps
worst setup, ECO stage / sign-off                          +14.7 / +15.0 ps            +14.7 / +15.0 ps
========================================================  ==========================  ==========================

The rest of the endpoints read lower in the ECO stage, by up to 25 ps at the first percentile, because its
session times both modes at once with scan_en and scan_mode free, which only adds pessimism.

The ECO stage on 14f's routed layout
------------------------------------

The new ECO stage was run on the routed database of 14f (before its ECO), with errors from the new measure,
in a build folder of its own, and that DEF was judged by the sign-off's slack check alone (``--only slack``).
The stage now sees the routed layout's hold at -5.2 ps at u_ring.response_data[7] and -2.0 ps at
u_host_port.request_data[1][431], where sign-off run 1 found -4.9 and -1.5 ps on the first ECO of 14f.

=======================================  =========================  =========================
Figure                                   ECO of release 2.0         New ECO stage
=======================================  =========================  =========================
Port endpoints padded                    23 (under 12 ps)           6 (under 2 ps)
Macro branches retuned                   10                         8
Cells added                              84                         212
Setup, hold (ECO stage)                  +14.7, +7.3 ps             +14.3, +2.05 ps
Setup, hold (sign-off slack check)       +15.0, +3.6 ps             +14.2, +2.52 ps
Schedule, worst pin (sign-off SPEF)      8.3 ps                     9.2 ps
Hold buffers, spares out                 4.92%                      4.99%
=======================================  =========================  =========================

::

   PASS  slack        36 of 36 items passed, 579 s
   figures: period_ns=0.7407 setup_slack_ns=0.014222 hold_slack_ns=0.002521

The five worst hold endpoints come in the same order in both timers, the ECO stage 0.3 to 0.5 ps lower
(u_host_port.request_data[1][321] +2.05 against +2.52 ps, u_release_gate.arrival_data[1][44] +2.53 against
+2.90 ps). The repair's hold margin padded 206 endpoints that now read under 2 ps, against 61 in release 2.0's
ECO, which saw them optimistic. The stage's own schedule report reads 29 of the 30 macro clock pins within
0.2 ps of the project's measure on the sign-off's SPEF, and u_log.u_data3 0.9 ps early.

Not checked
-----------

The trace used 14f's final layout alone, at SS and FF; TT was not compared. The layout tool's two-corner
session keeps the first of the macro views, which are read once for each corner from the same file, and passes
by the FF library's A to Y arcs of XOR2 and XNOR2 (x1 and x2, RVT) that the SS cells lack. No traced path runs
through those cells, and the endpoint comparison above shows no gap from them, but they were not examined arc
by arc. The other layout stages (placement, clock tree, global route) still time gates' inputs as switching
together and were not changed. The new ECO run was judged by the sign-off's slack check only.

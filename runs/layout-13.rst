Layout 13: closure of the sign-off misses of layout 12
======================================================

Layout 13 takes the five misses of layout 12's whole run (shift output hold, setup at desc_out_ready, the
host_rsp_ready port buffer, the VSS drop at the south regfiles and the flow's hold on the scan_en tree) to
their causes. It was built three times from synthesis, each in about eight minutes on six threads, and each
build was judged by the sign-off's slack, electrical, power and ir checks alone (``--only``). Builds 13a and
13b were made from working trees and are not reproducible from a commit. Build 13c is the layout of the
commit that carries this record.

Flow to sign-off correlation
----------------------------

The flow read +8.5 ps on layout 12 where the sign-off read -0.17 ps. scripts/timing_correlation.tcl times
the routed database at SS in one session per case and writes the worst 200 endpoints of each clock. On
layout 12, with func.sdc, the flow's SPEF against the sign-off's SPEF moved endpoint slack as follows (flow
minus sign-off):

===========  ===========  ============  ===========
Clock        Least (ps)   Median (ps)   Most (ps)
===========  ===========  ============  ===========
core_clk     -9.2         +1.5          +9.7
link_tx_clk  -1.7         +8.7          +21.8
link_rx_clk  +4.0         +5.6          +11.7
ring_clk     -0.9         +6.5          +12.2
===========  ===========  ============  ===========

func.sdc against the flow's SDC moved no endpoint by more than 1.2 ps, and the macro derates and the input
reference are the same in both. The larger gap lay in the scan ports: the flow timed them against scan_clk
alone, so their idle budgets in func were never repaired (-65 ps from scan_in[35] into the link_tx flit store
and -96 ps to scan_out[27] at func/SS). The flow now reads constraints/scan.sdc too, and closes setup with a
guard band of 10 ps, the largest core_clk gap measured. On build 13a the same script gave -7.8, +1.8 and
+12.5 ps for core_clk, and the sign-off's worst setup was 7.1 ps under the flow's.

The worst path itself runs from desc_out_ready through nine levels of the release logic into
u_release_gate.reserved. Its input budget of 370 ps leaves about 350 ps inside the block. A port register
there would be the cause-level fix, but the path closes with the guard band, so the RTL is unchanged.

Shift output hold
-----------------

The ring and link trees are shorter than the core tree, so in shift their flops launched outputs ahead of the
mean scan_clk arrival. The clock tree stage now inserts BUFx2 chains on the scan_clk leg of the link_tx,
link_rx and ring clock muxes until each domain's mean arrival matches the core's, and leaves the functional
legs alone. Mean scan_clk arrival at the flops, build 13c, from the tree stage's report:

================  ===========  ===========  ===========  ===========
Domain            core         link_tx      link_rx      ring
================  ===========  ===========  ===========  ===========
before (SS)       585.5 ps     408.2 ps     431.2 ps     358.5 ps
after (SS)        585.5 ps     585.2 ps     590.0 ps     588.9 ps
after ECO (SS)    580.9 ps     571.7 ps     580.6 ps     581.5 ps
after ECO (FF)    347.7 ps     317.3 ps     323.5 ps     328.5 ps
================  ===========  ===========  ===========  ===========

The chains are cell delay alone, so they track the core tree's wires less well at FF, where the three domains
stay 19 to 30 ps early. Shift output hold then passed at every corner (+29.8 ps at FF).

Build 13a then failed hold in shift at inputs: -19.3 ps from ring_rst_n to ring_reset_n, 38 endpoints at SS.
The input budgets refer to a core flop near the mean arrival, whose clock path parts from the ring's at the
second level of the scan_clk tree, so OCV on about 400 ps of separate path eats the margin of an input that
goes straight to a flop. The flow's SDC now also holds the data inputs to their shift budgets, and hold repair
pads them.

::

   fail hold/shift/SS: -0.019346 ns (at least 0), ring_rst_n to ring_reset_n$_DFF_P_/D; 38 of 41018 endpoints miss
   pass hold/shift/SS: 0.007399 ns (at least 0), ring_in_data[14] to u_ring.data[14]$_DFFE_PP_/D        (13c)

Port buffers and scan_en
------------------------

After the ports are buffered, placement holds every port net but the clocks' and the supplies', so that no
repair can remove a port's buffer, and stops if any port meets a cell other than a buffer or an inverter. The
scan_en tree is still held against setup repair, which would rebuild it as long chains, but each hold repair
now releases it. The flow's hold on it went from -2.7 ps to +2.1 ps.

Build 13a held the VDD and VSS port nets too. The database then refused every later supply connection, and
the sign-off's ir check could not count the current of 18,838 cells (the scan flops, the clock tree's own
buffers and the fill). Every stage that adds cells now connects the supplies again and stops if any supply
pin is left on no net.

Static drop at the regfiles
---------------------------

A regfile is 8.36 um wide. The core grid's M5 straps at 5.4 um crossed each one once or twice a net, so the
VSS of u_release_gate.u_queue0 fed its 2 mW through one M5 strap, 44 V4 and 6 V5 cuts. The power grid now
gives the regfiles a grid of their own, M5 straps at 1.44 um and M6 straps at 2.7 um up to the core grid's
M7: six M5 straps a net, 264 V4, 72 to 78 V5 and 12 or 13 V6 cuts a regfile. The sign-off feeds each rail at
its 13 M9 pin shapes.

============================  ====================  ====================
Rail                          Layout 12             Build 13c
============================  ====================  ====================
VDD                           2.20% (15.4 mV)       2.164% (15.1 mV)
VSS                           3.066% (21.5 mV)      2.366% (16.6 mV)
worst place                   u_release_gate.u_     u_dirty_queue.u_
                              queue0                ring0
============================  ====================  ====================

runs/ir_vss_layout13.png is the VSS map of build 13c, drawn by scripts/drop_map.py from the sign-off's
per-pin voltages (worst pin in 2 um cells, full scale 3%). The four regfiles are still the worst places, at
14 to 17 mV, against 7 to 8 mV at the banks. Layout 12's map was not kept, so only its figures are given.

Link pins at the notch
----------------------

Build 13a put the link pins flush with the notch edges. The router counts the notch as an obstruction and
left 1,036 violations (shorts and end-of-line spacing on M4 to M7) between the pins and the notch, so the
pins stay 0.1 um inside the outline, as in layout 12 (build 13b routed with none). The abstract gives a
parent a window to each of them instead.

Build 13c
---------

=========================================  ===========================================
Figure                                     Value
=========================================  ===========================================
Cells, cell area                           103,432, 14,932.8 um2
Setup WNS (flow, after the ECO)            +10.7 ps
Hold WNS (flow, after the ECO)             +2.1 ps
Setup and hold, sign-off, every mode       +8.5 ps (func/SS), +5.5 ps (shift/FF)
Core flops, insertion delay (slow)         316.7 to 355.8 ps, mean 336.3
Skew of the core flops                     39.1 ps (slow), 30.4 ps (fast)
Hold buffers                               4.66% of the cell area
SLVT cells                                 15.47% of the cells
Router violations, unrouted nets           0, 0
Static drop                                VDD 2.164%, VSS 2.366%
=========================================  ===========================================

Global routing reported no overflow. The sign-off's slack, electrical, power and ir checks passed, and the
rest was left to the whole run.

Layout 8: first sign-off timing of a routed layout
==================================================

Layout 8 was synthesized from the RTL of that hour (77,480 cells, 18,700 registers) and taken through the whole
flow in about six minutes: the clock tree with the balanced taps, global routing with repair, detailed routing
with no violation, and the ECO stage, which retuned ten macro branches on extracted wires.

=========================================  ===========================================
Figure (flow, extracted, after the ECO)    Value
=========================================  ===========================================
Setup and hold, slow and fast corners      +8.6 ps, +3.0 ps
Core flops, insertion delay (slow)         322.8 to 357.8 ps, mean 342.2
Skew of the core flops                     35.0 ps (slow), 19.0 ps (fast)
Macro pins against plan (slow)             -6.4 to +8.6 ps
Hold buffers                               5.28% of the cell area
SLVT cells                                 23.76% of the cells
Router violations, unrouted nets           0, 0
=========================================  ===========================================

The sign-off command was run with slack, electrical, clocks, sdc, constrained and exceptions. All passed but
slack:

::

   fail setup/func/SS: -0.16255 ns, scan_in[29] to u_link_tx.g_write_sync[0].u_sync.sync_stage[0]$_DFF_P_/SI
   fail output_setup/func/SS: -0.08408 ns, ring_reset_n$_DFF_P_/QN to scan_out[14]
   fail output_hold/shift/FF: -0.025347 ns, u_ring.ring_out_data[11]$_DFFE_PP_/QN to ring_out_data[11]; 155 of 897
   fail hold/shift/FF: -0.008868 ns, host_req_wdata[238] to u_host_port.request_data[1][238]$_DFFE_PP_/D; 264

Both kinds of failure were outside what the flow timed. In func, the idle scan ports were timed against core_clk
also where their chain lies in the link or ring domain, so a scan input into a link_tx chain met the 740.7 ps
bound of the core to link_tx crossing with the mean core latency already spent. In shift, the functional ports
are timed against scan_clk, which the flow's constraints did not do, and the ring domain's short tree launches
its outputs about 80 ps before the mean flop arrival.

Fix
---

* The stitch gives the link and ring chains the last four scan ports in a fixed order, and the constraints time
  each idle scan port in func against its own chain's clock.
* The flow's constraints were given every port against scan_clk as well, so that repair would see the shift
  budgets. Layouts 9 and 10 show why that was taken back.
* The clock tree cells got net names of their own: the routed netlist had a cell and a wire of the same name, which
  stopped the netlist reader of the crossing and structure checks.

Not checked
-----------

The crossing, structure, routing, DRC, LVS, power and drop checks were not run on this layout.

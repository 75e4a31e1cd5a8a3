Layout 12: whole sign-off run
=============================

Layout 12 is layout 8's flow with the scan ports of the link and ring chains fixed to the last four scan ports
and the clock tree's nets named apart from its cells. It was synthesized from the RTL of that hour (76,698 cells)
and taken from the RTL to the merged GDS in 7 min 40 s on six threads.

=========================================  ===========================================
Figure (flow, extracted, after the ECO)    Value
=========================================  ===========================================
Setup WNS, slow corner                     +8.5 ps
Hold WNS                                   -2.7 ps (scan_en to an SE pin, in shift)
Core flops, insertion delay (slow)         319.4 to 357.5 ps, mean 339.1
Skew of the core flops                     38.1 ps (slow), 31.9 ps (fast)
Macro pins against plan (slow)             -8.5 to +8.5 ps
Hold buffers                               5.14% of the cell area
SLVT cells                                 21.58% of the cells
Router violations, unrouted nets           0, 0
Global route overflow                      0
=========================================  ===========================================

The hold miss lies on the scan enable tree, which the placement holds as built, so no repair reaches it.

The whole sign-off run gave these failures among the checks that had finished when this record was written:

::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: host_rsp_ready
   fail setup/func/SS: -0.000172 ns, desc_out_ready to u_release_gate.reserved[8]$_SDFF_PP0_/D; 1 of 40978
   fail output_hold/shift/SS: -0.085533 ns, u_ring.ring_out_data[7]$_DFFE_PP_/QN to ring_out_data[7]; 160 of 897
   fail output_hold/shift/FF: -0.08121 ns, u_link_tx.tx_valid$_DFF_P_/QN to link_tx_valid; 289 of 897

Placement, structure, grid, crossings (with the entries written for this layout), LVS, equivalence, corners and
parasitics passed. The shift output holds come from the ring and link trees, which are shorter than the core tree
and launch their outputs ahead of the mean scan_clk arrival in shift. Balancing the scan_clk branches to the four
clock muxes for equal mean arrival in shift, and keeping the host_rsp_ready input buffer out of repair, are the
next steps.

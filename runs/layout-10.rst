Layouts 9 and 10: shift budgets in the flow's constraints
=========================================================

Layout 9 gave the idle scan ports, scan_mode and scan_en among them, a 300 ps budget against core_clk in the
flow's constraints, which time both modes at once. scan_mode steers the clock muxes, so core_clk reached every
clock pin as data through the mux as well:

::

   (core_clk ^) r 312.14:1331.38 f 885.33:1367.72

The tree balance and the mean arrival took the midpoint of that span, the taps were tuned to about 636 ps, and
setup repair ended at -493 ps. scan_mode and scan_en went back to a scan_clk budget alone.

Layout 10 kept the other change, every functional port timed against scan_clk with -add_delay. Hold repair then
met ports whose shift budget it could not close at the same time as the functional one:

=====================================  ==========  ===========
Figure                                 Layout 8    Layout 10
=====================================  ==========  ===========
Setup WNS after the ECO                +8.6 ps     -7.7 ps
Hold WNS after the ECO                 +3.0 ps     -24.9 ps
Hold buffers                           5.28%       7.85%
=====================================  ==========  ===========

The worst hold endpoints were u_release_gate.reserved[3] and desc_in_ready, fed from desc_out_ready. Layout 11
timed only the scan ports against scan_clk, with -add_delay behind their func budgets, and hold repair stopped at
-505.7 ps at the scan enables (u_host_port.request_data[0][35]/SE): the input arrived at 156.8 ps, as if the
reference pin's latency were not counted once -add_delay is given. That was not examined further.

The flow's constraints are back to those of layout 8: scan ports against scan_clk alone. The func budgets of the
idle scan ports are read by sign-off only, and the shift hold misses at the functional ports, which sign-off found
on layout 8 (at most 25 ps at FF), stay open.

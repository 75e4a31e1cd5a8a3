Layout 6: macro offsets after routing
=====================================

Layout 6 was the first to route clean and to be timed on extracted parasitics: setup +8.6 ps, hold +5.5 ps at
the slow and fast corners, no unrouted net. The macro offsets, tuned at the clock tree stage on estimated wires,
had moved.

==============================================  ========  ===========  ===========
Macro clock pin                                 Planned   Tree stage   Routed
==============================================  ========  ===========  ===========
g_bank[0].u_bank.u_state.u_macro/clk            -60.0     -57.0        -36.0
g_bank[0].u_bank.u_data0.u_macro/clk            -40.0     -35.4        -20.6
g_bank[0].u_bank.u_data1.u_macro/clk            -40.0     -37.0        -21.8
g_bank[0].u_bank.u_check.u_macro/clk            -40.0     -40.4        -22.3
g_bank[1].u_bank.g_upper.u_data3.u_macro/clk    -40.0     -31.9        -22.7
g_bank[1].u_bank.g_upper.u_data2.u_macro/clk    -40.0     -32.0        -24.2
==============================================  ========  ===========  ===========

Seven pins of the bank and state groups came out 15.8 to 24.0 ps later than planned, against a limit of 15 ps.
The flops' mean arrival moved by only 0.6 ps, so the drift is in the macro branches: each hangs on a feeder wire
of up to 80 um from its quadrant's macro tap, routed round the macros' M1 to M4 blockages, which the estimate at
the tree stage does not see.

Fix
---

The ECO stage reads the routed database, extracts it and measures every macro clock pin against the mean flop
arrival. A branch more than 8 ps off its planned arrival loses or gains delay buffers of its chain (about 18.7 ps
each at the slow corner), and the changed nets are routed incrementally. In layout 7 the ECO removed one buffer
from six branches, and in layout 8 from ten, after which every pin was within 9 ps of plan at the slow corner.

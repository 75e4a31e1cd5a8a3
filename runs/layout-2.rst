Layout 2: clock trunk with three taps
=====================================

The core clock was built from a trunk of its own for the first time. A root buffer beside the core clock mux on
the west edge feeds one branch to the middle of the flops of each quadrant, and the tree builder grows the leaves
from the tap at the end of each branch. The macro clock pins are left out of the tree and hung afterwards on
chains of delay buffers from a macro tap in each quadrant. Timing at the clock tree stage, slow corner, estimated
wires:

=================================  ============================
Figure                             Value
=================================  ============================
Core flops, insertion delay        345.7 to 359.6 ps, mean 353.1
Skew of the core flops             14.0 ps (slow), 23.0 ps (fast)
Macro pins within 15 ps of plan    26 of 26 (slow)
Setup WNS after repair             -56.7 ps (TNS -102.4 ns)
Hold WNS after repair              +5.3 ps
Hold buffers                       3.45% of the cell area
SLVT cells                         25.01% of the cells
=================================  ============================

The tree itself met its targets. The repair did not: with SLVT allowed from the first pass, setup repair swapped
32,554 cells to another threshold and left SLVT on a quarter of the cells, just over the limit, while about 4,600
endpoints still failed. Most failing paths start at desc_out_ready or host port inputs, which the RTL fix is
shortening.

Fix
---

Setup repair now runs twice: first with RVT and LVT only, then with SLVT for the paths that are still late. The
placement and the tree keep SLVT barred. The next run on the same netlist gave 21.3% SLVT.

Not checked
-----------

Routing and extraction were not run on this layout.

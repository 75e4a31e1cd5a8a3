Layout 3: tap balance overshoot
===============================

The netlist was synthesized again from the RTL of that hour (83,177 cells). With 8,450 of the 17,389 core flops,
the south-east quadrant had the longest trunk and the deepest leaf tree, and the other taps were held back to meet
it with BUFx4 delay buffers of about 25 ps each.

===========  ========  ========  ========  ========  ========
Tap          round 0   round 1   round 2   round 3   round 4
===========  ========  ========  ========  ========  ========
south_west   296.1     321.5     345.7     369.9     369.9
south_east   358.4     358.4     358.4     358.4     383.6
north_west   283.6     309.1     333.5     357.7     381.8
===========  ========  ========  ========  ========  ========

The balance compared each tap with the latest one of the round and added a buffer at any gap over 8 ps. A 12.7 ps
gap took a full step and overshot by 12 ps, and the other taps were then padded to the new latest tap. The core
flops ended at a mean of 397.6 ps (384.3 to 406.2), over the 380 ps limit.

Fix
---

* The target of the balance is the latest tap's mean before any delay is added, BUFx4 steps are taken only while
  the gap is over half a step, and the size of the last delay buffer is then chosen for the least gap.
* A quadrant of more than 6,000 flops is split in two along its longer side, each half with its own branch and
  tap, which makes its leaf tree one level shallower.
* The core clock mux is swapped to its LVT copy (about 10 ps faster).

=====================================  ==========  ==========
Figure                                 Layout 3    Layout 4
=====================================  ==========  ==========
Mean core flop arrival, slow           397.6 ps    334.2 ps
Latest core flop, slow                 406.2 ps    351.2 ps
Skew, slow                             21.9 ps     26.1 ps
Setup WNS after repair                 -60.1 ps    -5.9 ps
=====================================  ==========  ==========

Layout 4 was also synthesized from newer RTL, so its setup figure is not due to the tree alone.

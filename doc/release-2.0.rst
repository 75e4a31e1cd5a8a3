Maglic-CCE release 2.0
======================

Release 2.0 is a new base layout (layout 14) of the block maglic_cce, built
from RTL that carries release 1.1's change and three more, with spare cells
for later metal-only changes and the link pins on the notch edges. The block
is still one flat hard block in ASAP7 at 1.35 GHz, with 26 SRAM macros, five
clocks, two modes (func and shift), release 1.1's frozen L-shaped outline and
release 1.1's pins. The release is the commit that adds this note. Its
layout is that of commit 33134d0, which sign-off run 3 of
runs/signoff-14.rst judged from a clean checkout of commit 4fda826 with the
release bars; no later commit changes the layout or its views.

What changed
------------

Function
~~~~~~~~

Release 1.1's change is in the RTL itself: a bank holds back only writes to
clean lines while its write-back buffer is nearly full or a retire is
urgent (Maglic-CCE interface, Host port). The testbench is release 1.1's.

A descriptor lookup now has a bounded wait. Maglic-CCE interface,
Descriptors, states the bound at the ports: the state of a descriptor's line
is looked up at most 34 cycles after its desc_in handshake, and a descriptor
that needs no wait is presented on desc_out_valid exactly 7 cycles after its
lookup. Three changes give the bound (Maglic-CCE plan, Descriptor lookups):

- At arrival the release gate records which host-queue entries hold earlier
  writes to the descriptor's line and waits only for those. Release 1.1
  compared every waiting arrival with every queued write in every cycle, so
  a line rewritten every cycle held its lookup, and every later one, for as
  long as the host kept writing.
- A lookup goes ahead of retires that are not urgent once its descriptor is
  16 cycles old, and ahead of clean writes and urgent retires once it is 28
  cycles old (the first claim). A clean write held for such a lookup stops
  the host port for one cycle.
- After a lookup that took the first claim, desc_in_ready stays low for 255
  cycles, so that a bank that clean writes keep busy loses at most two
  record slots in 284 cycles. Under such a bank, descriptors wait at the
  port rather than slow the records.

The release gate's output buffer was rebuilt: desc_out_ready reaches only
the read select and valid flags of two output registers, filled and read in
turn, and one register that counts the release into the reserved count a
cycle later. After a release from a full queue, desc_in_ready therefore rises
one cycle later than in release 1.1. A descriptor at the head whose
acknowledgment is registered is presented two cycles later, within the
five-cycle release bound.

Timing
~~~~~~

Every path from desc_out_ready has at least 67.9 ps of sign-off setup slack at
func/SS, against 8.2 ps in release 1.1 (the goal is 50 ps). The layout's ECO stage takes hold
buffers off those paths where the extracted hold slack allows, gives port
endpoints short of hold one more hold buffer, and retunes the delay chains of
the macro clock branches from errors read with the sign-off's timer
(runs/layout-14.rst).

Pins
~~~~

The link pins end on the notch's inner edges, where release 1.1's ended
0.1 um inside them. Every other pin keeps release 1.1's edge, layer, order
and place. The abstract has no access windows any more, and its pin table is
compared with release 1.1's (tests/cases/pins_release_1.1.tsv).

Spare cells
~~~~~~~~~~~

111 islands hold 1,443 spare cells (157.0 um2, 1.07% of the other standard
cells' area): in each, a scan flop, two NAND2, two NOR2, an AOI21, an OAI21,
an XOR2, two inverters, a buffer and a tie cell of each level. Every standard
cell lies within 30 um of a spare of each kind (Maglic-CCE plan, Spare
cells). Spare gates have their inputs tied and their outputs open. Spare
flops are clocked from the core tree and stitched into the scan chains, so
only their D is tied. ``make check-spares`` lists the islands and checks the
ties and distances.

Rebuilding
----------

From a clean checkout of the release commit, beside the locked files, with
the installed tools listed in Tools, section Versions, and the sign-off
command::

    make signoff SIGNOFF_ARGS=--release
    make handoff

builds the layout, runs the whole sign-off and the project's own checks, and
writes the hand-off views into build/handoff. Releases 1.0 and 1.1 are
rebuilt from their own commits (fc7d07b and 1495179) with the same command;
the README gives the details.

The sha256 sums of the views of the release build, from ``make handoff`` in
the clean checkout of sign-off run 3 (runs/signoff-14.rst), are listed
below. The working build of run 2 gave the same sums for every view.

::

   fbd0c26787b7e5990f516d4c3e7e9d632aec80b31343321d4f8bd4d9acfa2d01  maglic_cce.def
   c0c28b26969f38625db8a6a87d9edf128a2467ca263bbae150f9c511b9850df7  maglic_cce.gds
   87d58d1a28e6e111c742603491bb4d0001f8fecdfc79bcecaa95cf737788408c  maglic_cce.lef
   fccc55ce6045ebdca94125b1437bf0d23abb8c6cbd4aadde6d4ee80d5fcf31b9  maglic_cce.v
   3a1c5cc3681fad4159b8a107fa8133ef43f87482b8f7a5656b511bf2c38115d0  maglic_cce_ss.lib
   afc366102b887bc9d8a07829a03b22ab3e09ff973a386bff41a29b6c5af8c638  maglic_cce_tt.lib
   71557e34c35c2b601a05227af856249cb0267f6905b71221ad50ef4546ed5ce5  maglic_cce_ff.lib
   5fd40116cdb21a7ca3281d2c1ac201d74937709e173c22881cf09270fd922c3a  maglic_cce_func.sdc
   4ce647188b87ba0d3202879eed53e5798c876db838c297e88401ecaf37d24d7b  maglic_cce_shift.sdc
   76c1231995df48ef87a1e0812d325343afb95f1e80472330bf6b97766bba0090  maglic_cce.spef
   409c2477fd20429e30b2dea0e85aead5e2948ac510782eae8b42ec2ab2168d0d  scan_chains.txt

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - Release 2.0
   * - setup, both modes, SS with 5% OCV
     - \>= 0
     - +8.2 ps (func/SS)
     - +15.0 ps (func/SS, desc_in_valid to reserved)
   * - hold, both modes, SS with OCV and FF
     - \>= 0
     - +5.2 ps (shift/FF)
     - +3.6 ps (shift/FF, scan_in[15])
   * - setup from desc_out_ready at func/SS
     - \>= 50 ps
     - +8.2 ps
     - +67.9 ps
   * - port budgets
     - host 300, descriptors 370, link 450, ring 2,000 ps
     - 24 of 24 items
     - 24 of 24 items
   * - core_clk insertion delay at SS
     - <= 380 ps
     - 361.8 ps
     - 352.0 ps
   * - skew among core flip-flops, SS, TT, FF
     - <= 60 ps
     - 36.3, 31.2, 29.1 ps
     - 29.0, 23.4, 20.1 ps
   * - macro clock pins against the skew schedule at SS
     - within 15 ps
     - 12.7 ps
     - 8.3 ps
   * - hold buffers, share of standard-cell area
     - < 7%
     - 4.66%
     - 4.92% without the spares (4.86% with them)
   * - SLVT share of cells
     - <= 25%
     - 15.44%
     - 20.25% without the spares (19.96% with them)
   * - static IR drop per rail
     - <= 3%
     - 2.164%, 2.366%
     - 2.164%, 2.366%
   * - utilization of the frozen outline's core
     - 63% at the floorplan
     - 63.3%
     - 63.3% at the floorplan, 67.4% routed
   * - record interval (workload)
     - <= 5.0 cycles
     - 4.999
     - 4.999
   * - host accesses per cycle (workload)
     - \>= 0.876
     - 0.880
     - 0.882
   * - writes to dirty lines per cycle beside a full buffer
     - \>= 1.0
     - 1.000
     - 1.000
   * - lookup wait from the desc_in handshake
     - <= 34 cycles
     - no bound (906 in the lookup run)
     - 29
   * - DRC and LVS
     - clean
     - both pass
     - both pass
   * - equivalence with the RTL
     - proved
     - proved (patched RTL)
     - proved by the sign-off and by the project's own proof
   * - mutants, all and control
     - 85% and 70%
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - scan flush and four-state reset check
     - pass
     - pass
     - pass (40 chains, spare flops in them)
   * - spare cells
     - about 1%, every cell within 30 um
     - none
     - 1,443 in 111 islands, 1.07%, farthest 27.1 um
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS (run 3, --release, clean checkout)

Worst slack by port group
~~~~~~~~~~~~~~~~~~~~~~~~~

From sign-off run 2's endpoint tables (scripts/port_groups.py), over both
modes and three corners; a path counts for a group where it starts or ends
at one of its ports::

   group         setup ps  where                          hold ps  where
   host             +30.7  func/SS host_req_wdata[91] to u_host_port.request_data[2][91]$_DFFE_PP_/D
                    +10.5  shift/FF host_req_wdata[431] to u_host_port.request_data[1][431]$_DFFE_PP_/D
   descriptors      +15.0  func/SS desc_in_valid to u_release_gate.reserved[6]$_SDFF_PP0_/D
                    +10.3  shift/FF desc_out_ready to u_release_gate.output_popped$_SDFF_PP0_/D
   link TX         +254.5  func/SS u_link_tx.tx_data[70]$_DFFE_PP_/QN to link_tx_data[70]
                    +41.7  shift/FF u_link_tx.tx_data[253]$_DFFE_PP_/QN to link_tx_data[253]
   link RX         +480.6  func/SS link_rx_data[94] to u_link_rx.rx_data_q[94]$_DFF_P_/D
                    +51.7  func/FF link_rx_data[16] to u_link_rx.rx_data_q[16]$_DFF_P_/D
   ring           +1319.4  func/SS ring_out_ready to u_ring.ring_out_data[2]$_DFFE_PP_/D
                    +16.6  shift/TT ring_in_data[7] to u_ring.data[7]$_DFFE_PP_/D
   scan             +62.4  func/SS scan_in[19] to u_release_gate.lookup_data[1][39]$_DFFE_PP_/SI
                     +3.6  shift/FF scan_in[15] to u_ring.response_data[26]$_DFFE_PP_/SI

Known limits
------------

The SRAM macros have typical views only, so every timing figure that passes
through a macro, the Liberty views and the macro power are estimates. The
Liberty views model func mode alone. The lookup bound holds while
host_rsp_ready is high, because a read that waits for room for its response
holds the covered writes behind it. The README lists the other known
weaknesses.

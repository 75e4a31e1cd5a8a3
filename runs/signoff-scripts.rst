Project sign-off scripts, first runs
====================================

The targets that the sign-off command does not judge are measured by the project's own scripts, which
``make measure``, ``make scan-flush``, ``make four-state`` and ``make equiv`` run. They were first run on two
routed layouts of the flat block and on the placed layout at BANKS = 2. The clock figures come from openroad on
the routed DEF, with parasitics extracted by ``extract_parasitics`` and the platform's RC rules, one corner a
session, clock arrivals taken midway between early and late under the func constraints. No SPEF of a sign-off
run existed for either layout.

Clock tree and skew schedule
----------------------------

Both layouts miss the skew limit among the core flip-flops at every corner, and the skew schedule by up to 35 ps.
The insertion delay was 28 ps over its limit at BANKS = 4 and is 15 ps inside it at BANKS = 2.

==========================  ===============  ===============  ==========
Figure                      Route, BANKS 4   Route, BANKS 2   Limit
==========================  ===============  ===============  ==========
Core flip-flops             20,450           17,432
Insertion delay at SS       407.9 ps         364.6 ps         380 ps
Skew at SS / TT / FF        105 / 84 / 73    94 / 72 / 61     60 ps
Worst offset error at SS    31.3 ps          35.3 ps          15 ps
Hold buffers, share         0.59%            4.71%            under 7%
SLVT cells                  0.00%            23.64%           25%
Utilization at floorplan    63.4%            63.3%            63%
Utilization when routed     67.5%            67.3%
==========================  ===============  ===============  ==========

At BANKS = 2 the log and queue groups are on plan, and the misses lie in bank 0 and in the lower data macros of
bank 1, all of them late, as in these lines of ``skew_schedule.rpt`` (planned and achieved offsets against the
mean core flip-flop arrival of 330.7 ps at SS)::

   g_bank[0].u_bank.u_data1.u_macro/clk             bank       -40   -4.7   -7.5   -9.8   +35.3  MISS
   g_bank[0].u_bank.u_state.u_macro/clk             state      -60  -28.2  -21.9  -18.6   +31.8  MISS
   g_bank[1].u_bank.u_state.u_macro/clk             state      -60  -60.0  -47.1  -39.9    +0.0
   u_log.u_data2.u_macro/clk                        log         40   33.9   24.8   18.8    -6.1
   u_release_gate.u_queue0.u_macro/rclk             queues       0   -5.5   -4.9   -4.6    -5.5

The hold-buffer report of that layout reads::

   hold buffers 8506, 696.2 um2 of 14785.7 um2 standard cells (fill, decap and tap cells left out), 4.71%

The constraints set no clock-path slew limit (``set_max_transition -clock_path``), so clock-pin slew is not
measured here.

The macro branches built after the tree give a net and its driver the same name (``clkmacro_*``). In a SPEF
the inner nodes of such a net (``net:12``) are then read as pins of the instance, and 379 nodes of those
branches went unannotated in the first extraction. The measuring session renames these nets before its own
extraction, and it fails where any SPEF node is not found.

Scan, resets and equivalence
----------------------------

The scan shift simulation passed on the netlist written from each routed layout, with all 40 chains in one run
of 637 and 553 scan_clk cycles, in about 5 s::

   SCAN FLUSH PASS: 40 chains, 553 shift cycles, lengths 107 to 489, 4 s

The four-state simulation fails on the RTL and on the synthesized netlist. host_rsp_error is unknown at every
core_clk edge after the resets end (475 edges), because the response error registers have no reset and the
output is driven from them while host_rsp_valid is low. Every other control output is known from the first
edge. A copy of the host port that drives host_rsp_error low while no response is valid passes.

The placed and scan-stitched netlist at BANKS = 2 was proved equal to its RTL, whose files were matched to the
synthesis by its content stamp. Registers were compared free rather than paired, with scan_mode and scan_en held
at 0, the 26 macros compared at their pins and glitches on clocks and resets not looked for. The job took 50 s,
its own synthesis and reference included.

The routed layouts were not proved, since the RTL that each was synthesized from was no longer on hand.

Seen to fail
------------

=====================  ===============================================================  ==========================
Script                 Input                                                            Result
=====================  ===============================================================  ==========================
measure_layout.py      skew schedule without its two queue rows                         exit 1, 8 pins in no group
scan_flush.py          netlist copy with SI of response_data[509] of bank 2 tied low    exit 1, chain 13, 31 of 64
four_state_reset.py    copy of cce_ring.sv without the reset of ring_out_valid          exit 1, unknown at 8 edges
equivalence job        netlist copy with one NAND2x1 replaced by an AND2x2              exit 1, not equivalent
=====================  ===============================================================  ==========================

Layout 12
---------

Layout 12 (commit ee37f8d, the ECO stage's DEF, parasitics extracted by the
script with the platform's rules) was measured after two fixes. The
measure counted the macro clock pins among the core flops, which gave an
insertion delay of 387.1 ps and a skew of 113.8 ps that were the extremes of
the state and log offset groups. With the pins taken out, and after the
host port's error bits were given a reset for the four-state check::

    insertion_delay_ps           354.0  <= 380 at SS                 pass
    clock_skew_ps SS              35.4  <= 60                        pass
    clock_skew_ps TT              30.1  <= 60                        pass
    clock_skew_ps FF              27.8  <= 60                        pass
    skew_schedule_ps              11.7  <= 15 of plan at SS          pass
    hold_buffer_area_pct          5.13  < 7                          pass
    slvt_cells_pct               21.52  <= 25                        pass
    utilization_pct               63.3  63 +/- 1                     pass
    SCAN FLUSH PASS: 40 chains, 552 shift cycles, lengths 107 to 488
    four-state rtl: PASS
    four-state netlist: PASS
    equivalence: PASS, build/flow/eco/maglic_cce.def against the RTL at BANKS=2

The equivalence proof of the routed layout ran in a clean checkout of
commit 2d8fdb8, which rebuilt layout 12 with the same figures.

Not run
-------

The scripts were not run with a SPEF of the sign-off command. The
scan chain list of the first route had been rewritten by a later placement, so its chain lengths were taken
from a copy of the list printed before that. The utilization at the floorplan of the first route is the
floorplan log's figure, since its floorplan DEF had been rewritten as well. The four-state run covers the
resets together at their minimum length, not each reset alone.

Whole sign-off runs of the release 1.1 ECO layout
=================================================

The ECO layout is the release 1.0 routed database (layout 13, DEF sha256 5eaf6724...) with the third patch of
runs/eco-1.rst and two repair rounds. Its configuration is signoff/maglic_cce_eco1.toml: the locked limits of
release 1.0, the patched RTL and testbench copies under build/eco1/src, files.synth at the resynthesized
patched RTL, a [frozen] table against the release 1.0 DEF, and goals on the workload's host accesses per cycle
(at least 0.876, release 1.0's figure) and on the directed run's writes to dirty lines per cycle (at least 1).

Run 1: working build of commit 8e7aabb, with --record
-----------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in the project's working build, whose release 1.0 DEF was the release's
(5eaf6724...) and whose ECO layout came from the ECO stage of commit 1c6d29c. The sign-off took 63 minutes,
and the project's own checks on the ECO layout 10 more. Every check passed or had nothing to judge, and the
run wrote the configuration's 18 figures to runs/signoff.csv (committed in 70acb17). ::

   PASS  equiv        6 of 6 items passed, 212 s
   PASS  bench        19 of 19 items passed, 257 s
   PASS  frozen       7 of 7 items passed, 346 s
           note: placement: frozen.except allows 19 changes
   PASS  coverage     4 of 4 items passed, 370 s
   PASS  slack        36 of 36 items passed, 419 s
   PASS  ir           2 of 2 items passed, 1956 s
   PASS  gatesim      24 of 24 items passed, 2405 s
   PASS  drc          3 of 3 items passed, 2868 s
   PASS  mutants      2 of 2 items passed, 2965 s
   PASS  sdc          24 of 24 items passed, 3772 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_line=4.999 bench_host_accesses_per_cycle=0.88 bench_hot_line_accesses_per_cycle=0.8
     bench_bank_cycles_per_line=4.987 bench_dirty_writes_per_cycle=1 synth_cells=81434 die_area_um2=1.0161e+05
     core_area_um2=98858 cell_area_um2=14948 wire_length_um=1.4795e+06 power_mw=274.01 period_ns=0.7407
     setup_slack_ns=0.008237 hold_slack_ns=0.005198 timed_endpoints=83830 exceptions=16 excepted_endpoints=882
     max_delays_ns=0.7407
   SIGNOFF PASS maglic_cce_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures: cells_added 54, cells_removed 0, cells_resized 192, cells_moved 19,
nets_rerouted 449; ports, pins, pin order, outline, clock tree and placement passed, the last with the 19
listed cells. Slack: setup +8.2 ps at func/SS (desc_out_ready to u_release_gate.output_count[0], the release's
path, +8.5 ps there), hold +5.2 ps at shift/FF (host_req_wdata[48] to u_host_port.request_data[0][48]). Static
drop VDD 2.164%, VSS 2.366%. The bench ran 19 items on the patched RTL, gatesim 24 items on the patched
synthesized netlist and on the ECO layout's netlist, and mutants caught 29 of 30 and 19 of 20.

The project's own checks on the same build (``make eco-checks``), the measure as the run gave it and again
with the sign-off's SPEF::

   insertion_delay_ps           350.8  <= 380 at SS                 pass   (own extraction)
   insertion_delay_ps           361.8  <= 380 at SS                 pass   (sign-off SPEF)
   clock_skew_ps SS              36.3  <= 60                        pass
   clock_skew_ps TT              31.2  <= 60                        pass
   clock_skew_ps FF              29.1  <= 60                        pass
   skew_schedule_ps              12.7  <= 15 of plan at SS          pass
   hold_buffer_area_pct          4.66  < 7                          pass
   slvt_cells_pct               15.44  <= 25                        pass
   utilization_pct               63.3  63 +/- 1                     pass
   SCAN FLUSH PASS: 40 chains, 553 shift cycles, lengths 107 to 489
   four-state rtl: PASS, four-state netlist: PASS
   equivalence: PASS, build/eco1/layout/maglic_cce.def against the RTL at BANKS=2

The measure of that run read no sign-off SPEF, because it looked only in the release 1.0 configuration's
folder, and fell back to its own extraction (insertion delay 350.8 ps, skew 33.9, 28.8, 26.5 ps). Commit
6342f8b gives it the ECO configuration's folder; the figures above with the sign-off SPEF come from
``make measure`` on the same build after that commit. The equivalence line is the project's own proof of the
ECO layout's netlist against the patched RTL, beside the sign-off's equiv check.

``make eco-handoff`` on the same build wrote the ECO's hand-off views into build/handoff_eco1: the skew schedule
on the run's own SS, TT and FF parasitics gives core flops 361.4 ps latest at SS, skew 36.4, 31.2 and 29.1 ps,
and the 30 macro clock pins within 12.0 ps of plan; the hold-buffer report gives 8,216 buffers, 695.9 um2,
4.66% of 14,947.7 um2, 28 of them from the functional ECO.

The build was not a clean checkout, and the run used --record, not --release.

Run 2: clean checkout of commit 70acb17, make signoff SIGNOFF_ARGS=--release
---------------------------------------------------------------------------

A clone of commit 70acb17 beside the project's workspace, with an empty build folder and an empty home
folder, so that the lock check compared the locked limits. ``make signoff SIGNOFF_ARGS=--release`` took 76
minutes in all: the release 1.0 layout from synthesis to the routed DEF in 6 minutes, the ECO from the
patched RTL's synthesis to its GDS in 7, the sign-off of the ECO configuration 60, and the project's own checks
on the ECO layout 4. The sign-off compared the figures with those that run 1 recorded. ::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  bench        19 of 19 items passed, 348 s
   PASS  frozen       7 of 7 items passed, 354 s
           note: placement: frozen.except allows 19 changes
   PASS  slack        36 of 36 items passed, 428 s
   PASS  ir           2 of 2 items passed, 2133 s
   PASS  gatesim      24 of 24 items passed, 2496 s
   PASS  drc          3 of 3 items passed, 2823 s
   PASS  mutants      2 of 2 items passed, 2903 s
   PASS  sdc          24 of 24 items passed, 3612 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS maglic_cce_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   insertion_delay_ps           361.8  <= 380 at SS                 pass
   clock_skew_ps SS              36.3  <= 60                        pass
   clock_skew_ps TT              31.2  <= 60                        pass
   clock_skew_ps FF              29.1  <= 60                        pass
   skew_schedule_ps              12.7  <= 15 of plan at SS          pass
   hold_buffer_area_pct          4.66  < 7                          pass
   slvt_cells_pct               15.44  <= 25                        pass
   utilization_pct               63.3  63 +/- 1                     pass
   SCAN FLUSH PASS: 40 chains, 553 shift cycles, lengths 107 to 489
   four-state rtl: PASS, four-state netlist: PASS
   equivalence: PASS, build/eco1/layout/maglic_cce.def against the RTL at BANKS=2

The build gave the same bytes as the working build of run 1 at every stage that was compared: the release
1.0 DEF 5eaf6724... (release 1.0's own) and its GDS f9586501..., the patched netlist 634fa549..., the patch
a5617b6f..., the ECO DEF cdf9a242... and the ECO GDS 4f66d1ca.... ``make eco-handoff`` in the same clone then
wrote hand-off views whose sha256 sums all equal those of the working build (listed in doc/release-1.1.rst).
The clean build also rewrote the committed routed picture with equal pixels but new date chunks; since
commit 491b34c the pictures are written without them.

Whole sign-off runs of the release 3.1 ECO layout
=================================================

The ECO layout is release 3.0's routed database (layout 15, build 15c, DEF
sha256 72bc643b...) with the patch of eco/patch.txt and the ECO route
(runs/eco-2.rst). Its configuration is signoff/maglic_cce_eco2.toml: the
locked limits, the patched RTL and bench copies under build/eco2/src
(eco/design.json), files.synth at the resynthesised patched RTL, a [frozen]
table against release 3.0's routed DEF with keep = ports, pins, pin_order,
outline, clock_tree, placement and base_layers and no except list, and
release 3.0's goals (host accesses, dirty writes, cycles per record, lookup
wait and power).

Run 1: working build of commit d34cdce, with --record
-----------------------------------------------------

``make signoff-3.1 SIGNOFF_ARGS=--record`` in the project's working build,
whose release 3.0 DEF and GDS have release 3.0's sums and whose ECO layout
is byte for byte the one that the clean checkout of run 2 built (DEF
6f0b1575..., GDS d9fa09c3...). The sign-off took 107 minutes, most of it
in the gate-level aging runs, and the project's own checks 6 more. Every
check passed or had nothing to judge, and the run wrote the
configuration's 20 figures to runs/signoff.csv (committed in 5e8b0f0)::

   PASS  design       14 of 14 items passed, 173 s
   PASS  frozen       7 of 7 items passed, 231 s
   PASS  slack        36 of 36 items passed, 292 s
   PASS  lvs          7 of 7 items passed, 403 s
   PASS  bench        19 of 19 items passed, 553 s
   PASS  power        6 of 6 items passed, 823 s
   PASS  equiv        6 of 6 items passed, 835 s
   PASS  rtl          7 of 7 items passed, 899 s
   PASS  ir           2 of 2 items passed, 1672 s
   PASS  clocks       19 of 19 items passed, 2227 s
   PASS  sdc          24 of 24 items passed, 2228 s
   PASS  drc          3 of 3 items passed, 2943 s
   PASS  mutants      2 of 2 items passed, 3077 s
   PASS  gatesim      24 of 24 items passed, 6439 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_line=4.999 bench_host_accesses_per_cycle=0.882 bench_hot_line_accesses_per_cycle=0.8
     bench_bank_cycles_per_line=5.01 bench_dirty_writes_per_cycle=1 bench_lookup_wait_max=29
     bench_covered_write_wait_max=12 synth_cells=59507 die_area_um2=1.0161e+05 core_area_um2=98858 cell_area_um2=13443
     wire_length_um=1.4013e+06 power_mw=169.99 period_ns=0.7407 setup_slack_ns=0.010121 hold_slack_ns=0.008399
     timed_endpoints=84388 exceptions=16 excepted_endpoints=884 max_delays_ns=0.7407
   SIGNOFF PASS maglic_cce_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures: cells_added 0, cells_removed 0, cells_resized
0, cells_moved 0, nets_rerouted 29; ports, pins, pin order, outline, clock
tree, placement and base layers passed. Slack: setup +10.1 ps at func/SS
(desc_in_valid to u_release_gate.lookup_first), hold +8.4 ps at FF, both
release 3.0's. Power on the sustained workload 169.99 mW, release 3.0's to
0.01 mW. The bench ran 19 items on the patched RTL, with the simplex phase
in the cases run, gatesim 24 items on files.synth and on the ECO layout's
netlist, and mutants caught 30 of 30 and 19 of 20 (control 96, the release
gate's stale-slot guard, survives, as in release 3.0's draw).

The project's own checks on the same build (``make eco-checks``)::

   insertion_delay_ps           378.9  <= 380 at SS                 pass
   clock_skew_ps SS              51.1  <= 60                        pass
   clock_skew_ps TT              47.6  <= 60                        pass
   clock_skew_ps FF              47.0  <= 60                        pass
   skew_schedule_ps               7.7  <= 15 of plan at SS          pass
   port_register_skew_ps core_clk SS      19.2  <= 37.0 of the mean, 3416 registers pass
   clock_pin_slew_ps TT          29.1  <= 60 at TT                  pass
   hold_buffer_area_pct          6.56  < 7, spares out              pass
   slvt_cells_pct               17.63  <= 25, spares out            pass
   SCAN FLUSH PASS: 40 chains, 559 shift cycles, lengths 107 to 495
   spare check: 17 passed, 0 failed
   four-state rtl: PASS, four-state netlist: PASS
   equivalence: PASS, build/eco2/layout/maglic_cce.def against the RTL at BANKS=2
   layers that differ: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), V4 (45/0), M5 (50/0), V5 (55/0), M6 (60/0)
   the simplex run passes on build/eco2/layout/maglic_cce.v

The four-state check ran on the patched RTL and on the ECO layout's
netlist, and the scan flush on the ECO layout's netlist with the used spare
flop in its chain. The clock figures equal release 3.0's to 0.1 ps.

Run 2: clean checkout of commit 5e8b0f0, --release
--------------------------------------------------

``make signoff-3.1 SIGNOFF_ARGS=--release`` on a clean clone of commit
5e8b0f0 (run 1's record committed) beside a copy of the locked files. The
clone built release 3.0's layout from scratch in 14 minutes, with the DEF
and GDS sums of release 3.0 (72bc643b..., 308c49b9...), so the ECO's start
check passed, and then the patch, the ECO route and the ECO layout, whose
DEF, GDS and files.synth equal the working build's byte for byte. The
sign-off took 107 minutes and the project's own checks 5 more::

   PASS  lock         2 of 2 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed, 6418 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS maglic_cce_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equalled run 1's, and the project's own checks passed with run
1's figures (insertion delay 378.9 ps, hold buffers 6.56%, SLVT 17.63%, scan
flush of 40 chains, the spare check's 17 items, four-state on the patched
RTL and the ECO netlist, the proof, the mask list and the simplex run on
the ECO netlist). ``make eco-handoff`` in the same checkout gave the view
sums of doc/release-3.1.rst, equal to the working build's but for the
SPEF's date line.

Release 3.0's half of ``make signoff SIGNOFF_ARGS=--release`` on main was
not run in this checkout. signoff/maglic_cce.toml, release 3.0's RTL,
testbench, flow and record are those of release 3.0's own release run 5
(runs/signoff-15.rst), and this clone's rebuilt release 3.0 layout has that
run's sums. Run 3 below is the whole target on main, both halves.

Run 3: release 3.1's half of the release run of main, clean checkout of commit 477aa14
--------------------------------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 477aa14
(main) beside a copy of the locked files: the whole target, which first
signed off release 3.0 (run 6 of runs/signoff-15.rst, "SIGNOFF PASS
maglic_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults", with its own checks) and then release 3.1. The clone rebuilt
release 3.0's layout with its release sums (72bc643b..., 308c49b9...), so
the ECO's start check passed, and the patch (38 pins moved, 26 nets to
route, 3 nets removed) and the ECO route gave the DEF and GDS sums of the
release note (6f0b1575..., d9fa09c3...). Release 3.1's sign-off took 114
minutes and its own checks 5 more::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 276 s
   PASS  bench        19 of 19 items passed, 331 s
   PASS  slack        36 of 36 items passed, 341 s
   PASS  equiv        6 of 6 items passed, 572 s
   PASS  power        6 of 6 items passed, 944 s
   PASS  rtl          7 of 7 items passed, 1146 s
   PASS  ir           2 of 2 items passed, 1702 s
   PASS  clocks       19 of 19 items passed, 2442 s
   PASS  sdc          24 of 24 items passed, 2444 s
   PASS  drc          3 of 3 items passed, 3301 s
   PASS  mutants      2 of 2 items passed, 3453 s
   PASS  gatesim      24 of 24 items passed, 6832 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS maglic_cce_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole make ended with status 0 after 237 minutes. Its 20 figures equal
release 3.1's row of runs/signoff.csv, and the project's own checks passed
with run 1's figures: make measure on the ECO layout (insertion 378.9 ps at
SS, skew 51.1 / 47.6 / 47.0 ps, offsets within 7.7 ps, port registers
within 19.2 ps, clock-pin slew 29.1 ps at TT, hold buffers 6.56%, SLVT
17.63%), the scan flush of 40 chains, the spare check (17 passed, 0
failed), four-state on the patched RTL and the ECO netlist, the
equivalence proof, the mask list (the same ten layers), the clock nets'
capacitance (8,943.36 fF before, 8,944.80 fF after, no clock net with
changed wiring or connections) and the simplex run on the ECO netlist.
``make eco-handoff`` in the same checkout took 2 minutes and gave the sums
that doc/release-3.1.rst lists for every view but the SPEF, whose header
carries the date of its extraction.

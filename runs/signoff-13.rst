Whole sign-off runs of layout 13
================================

Layout 13 was built from clean checkouts with an empty build folder, and every build gave the same routed DEF
(sha256 5eaf6724...) as the build 13c of runs/layout-13.rst. Each run below was alone on the machine apart from
short hand-off jobs.

Run 1: commit 6eb216b, with --record
-------------------------------------

The checkout lay outside the project's workspace, so the lock check had no locked limits to compare with and
was not applicable. ``make gds`` took 7 minutes, ``signoff run signoff/maglic_cce.toml -j 8 --record`` 73
minutes, and ``make -k measure scan-flush four-state equiv`` 3 minutes on the same build. ::

   ERROR sdc          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR exceptions   (the same)
   ERROR clocks       (the same)
   ERROR constrained  (the same)
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_line=4.999 bench_host_accesses_per_cycle=0.876 synth_cells=81755
     die_area_um2=1.0161e+05 cell_area_um2=14944 power_mw=274.09 period_ns=0.7407
     setup_slack_ns=0.008537 hold_slack_ns=0.005499
   SIGNOFF FAIL maglic_cce (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The four failures are one time-out. The sdc, clocks, constrained and exceptions checks share one audit of the
constraints, which traces the paths of every port in both modes on one thread. In func mode it had reached
port 1,573 of 1,647 of its second pass when its 60 minutes ran out, so it needs about 65. Layout 12's run
had finished it in time, when the idle scan ports were not yet constrained in func. The configuration now
sets patience = 5, which gives the audit 100 minutes. No limit or constraint changed.

Every other check passed, among them slack (setup +8.5 ps at func/SS, hold +5.5 ps at shift/FF), electrical
(every port buffered), ir (VDD 2.164%, VSS 2.366%), drc, lvs, equiv, gatesim, bench (19 runs), coverage
(100% of lines and branches) and mutants (29 of 30, and 19 of 20 control mutants). The project's own checks
passed:

::

   insertion_delay_ps           361.7  <= 380 at SS                 pass
   clock_skew_ps SS              36.3  <= 60                        pass
   clock_skew_ps TT              31.2  <= 60                        pass
   clock_skew_ps FF              29.0  <= 60                        pass
   skew_schedule_ps              12.6  <= 15 of plan at SS          pass
   hold_buffer_area_pct          4.66  < 7                          pass
   slvt_cells_pct               15.43  <= 25                        pass
   utilization_pct               63.3  63 +/- 1                     pass
   SCAN FLUSH PASS: 40 chains, 553 shift cycles, lengths 107 to 489
   four-state rtl: PASS, four-state netlist: PASS
   equivalence: PASS, build/flow/eco/maglic_cce.def against the RTL at BANKS=2

``make handoff`` on the same build, with the hand-off scripts of commit f753955, wrote the views and the
reports copied to runs/handoff: the skew schedule with the run's own SS, TT and FF parasitics (30 macro
clock pins within 11.9 ps of plan at SS, core flops 361.4 ps latest at SS), the hold buffers (8,188 cells,
695.8 um2, 4.66% of 14,944.1 um2) and the abstract check (22 of 22 items passed).

Run 2: commit f753955, make signoff SIGNOFF_ARGS=--release
----------------------------------------------------------

The checkout lay beside the project's workspace, so the lock check compared the locked limits and passed.
``make signoff SIGNOFF_ARGS=--release`` took 80 minutes in all: the layout from synthesis, the whole
sign-off run with the release bars (69 minutes) and the project's own checks. ::

   PASS  exceptions   3 of 3 items passed, 4112 s
   PASS  constrained  19 of 19 items passed, 4113 s
   PASS  clocks       19 of 19 items passed, 4113 s
   PASS  sdc          24 of 24 items passed, 4115 s
   FAIL  record       14 of 15 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints,
           exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL maglic_cce (not signed off): 28 passed; failed: record;
     not applicable: frozen, antenna, rebuilt, levels, faults

With 100 minutes the constraint audit finished in about 61, and sdc, clocks, constrained and exceptions passed,
which also confirms the scan port fix of commit 2d8fdb8 in a whole run. The one failure is the record
itself: run 1 could not write the four figures of the audit, because its audit had timed out. Every figure
that both runs wrote agreed within the record's tolerance. The project's own checks gave the same lines as in run 1.

Run 3: the build of run 2, with --record
----------------------------------------

``signoff run signoff/maglic_cce.toml -j 6 --record`` on the build that run 2 had made took 73 minutes, while
CI ran beside it. It wrote the four missing figures into runs/signoff.csv (timed_endpoints 83,830,
exceptions 16, excepted_endpoints 882 and max_delays_ns), and every check passed or had nothing to judge. ::

   PASS  slack        36 of 36 items passed
   PASS  sdc          24 of 24 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS maglic_cce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A run of ``make signoff`` with the completed record, which would compare the figures rather than write them,
has not been made yet.

Run 4: release 1.0 after the GDS merge change
---------------------------------------------

``make signoff-1.0 SIGNOFF_JOBS=8`` at commit ce6285b, on a working build whose routed DEF is the release's
(5eaf6724...) and whose GDS the merge without time stamps had written again (f9586501...), took 68 minutes for
the sign-off and compared the figures with runs/signoff.csv for the first time. Every check passed or had
nothing to judge, and the project's own checks gave the same figures as in run 1. ::

   PASS  slack        36 of 36 items passed, 484 s
   PASS  drc          3 of 3 items passed, 3006 s
   PASS  sdc          24 of 24 items passed, 4106 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS maglic_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN FLUSH PASS: 40 chains, 553 shift cycles, lengths 107 to 489
   four-state rtl: PASS; four-state netlist: PASS
   equivalence: PASS, build/flow/eco/maglic_cce.def against the RTL at BANKS=2

The build was not a clean checkout, and the run used the default arguments, not --release.

# Maglic-CCE

Maglic-CCE is the connection-context checkpoint engine of a DPU in a
high-availability pair. It holds 1,024 context lines of 64 bytes for the
transport engine, with SEC-DED per 64-bit word, streams every dirtied line
as a 640-bit record with sequence number, version and CRC-32 over a 256-bit
mirror link to the standby DPU, resends on a NAK or a timeout from a
256-record log, and holds each transmit descriptor until its connection's
latest record is acknowledged. It is one flat block in ASAP7 at 1.35 GHz,
with 26 SRAM macros, five clocks, two modes (func and shift) and an L-shaped
outline whose north-east quarter is left to the mirror-link PCS.

![Routed layout](runs/maglic_cce_routed.png)

Layout 17, build 17b (release 4.1), drawn by flow/image.tcl from the routed
DEF (sha256 df6dfa2b...), which the clean checkout of sign-off run 3
(runs/signoff-17.rst) rebuilt byte for byte.

## Status

Release 4.1 (layout 17, build 17b, commit c352b54) is the signed-off
release: "SIGNOFF PASS maglic_cce: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults" in sign-off run 3 of runs/signoff-17.rst,
`make signoff SIGNOFF_ARGS=--release` on a clean checkout of commit c352b54
beside the locked files, with the project's own checks passing
(doc/release-4.1.rst). It mends the fault that release 4.0 showed at its
ports (Design review, section Release 4.1): a copy of a start record that
reached the mirror after the mirror's link restarted could make the mirror
begin its sequence again behind records that the block then counted as
acknowledged, so that acknowledged lines were lost on the standby and
replication stopped. An epoch now sends its start record once: before the
start ACK, a NAK 0, a timeout or the end of a link reset begins a new epoch
instead of resending the start record in the same one (Maglic-CCE
interface, sections Epoch and Acknowledgments; Protocol models). The
figures below are from that run and its own checks.

Release 4.0 (layout 16) stays signed off from commit fba3c94, release 3.1
(ECO 2 on layout 15) from commit 5e8b0f0 and, with release 3.0, from commit
477aa14 (doc/release-3.1.rst); release 3.0 from commit b1121af and release
2.0 from commit 4ecc16f. The table gives release 4.0's figures beside
release 4.1's.

| Target | Limit | Release 4.1 (layout 17, build 17b) | Release 4.0 (layout 16, build 16e) | State |
| --- | --- | --- | --- | --- |
| setup, every mode and corner, SS with 5% OCV | >= 0 | +13.9 ps (func/SS, desc_in_valid) | +36.6 ps (func/SS) | met |
| hold, every mode and corner | >= 0 | +5.9 ps (FF) | +6.8 ps (FF) | met |
| sign-off record | within 2% | 23 of 23 | 23 of 23 | met |
| clock-gate enable setup / hold | >= 0 | +60.3 / +66.1 ps | +66.9 / +47.4 ps | met |
| port budgets (host 300, descriptors 370, link 450, ring 2,000 ps) | as stated | 24 of 24, audit passed | 24 of 24 | met |
| setup from desc_out_ready at func/SS (release 2.0's own bar, design review T4) | >= 50 ps | +76.5 ps (hold at shift/FF +9.1 ps) | +98.4 ps | met |
| core_clk insertion delay at SS | <= 380 ps | 348.6 ps | 372.2 ps | met |
| skew outside offset groups (SS / TT / FF) | <= 60 ps | 33.2 / 27.0 / 31.1 ps | 40.5 / 42.8 / 51.1 ps | met |
| achieved offsets against plan at SS | within 15 ps | 7.8 ps | 8.4 ps | met |
| registers on port paths from their clock's mean | <= 37.0 ps | 16.1 ps (core_clk, SS) | 19.4 ps | met |
| clock-pin slew at TT | <= 60 ps | 27.9 ps | 27.6 ps | met |
| hold buffers, share of cell area (spares out) | < 7% | 5.28% | 5.89% | met |
| SLVT share of cells (spares out) | <= 25% | 18.03% | 20.66% | met |
| static IR drop per rail | <= 3% | VDD 1.753%, VSS 1.843% | VDD 2.182%, VSS 1.439% | met |
| power on the sustained workload (goal) | <= 246.7 mW | 170.57 mW | 170.83 mW | met |
| utilization of the frozen outline | 63% at the start | 61.0% at the floorplan, 66.0% routed | 61.0%, 66.2% | reported |
| record interval, host accesses, dirty writes, lookup wait (goals) | 5.0, 0.876, 1.0, 34 | 4.999, 0.882, 1.000, 29 | 4.999, 0.882, 1.000, 29 | met |
| reads alone (interface, Host port) | one per cycle | 1.000 (600 reads in 600 cycles) | 1.000 | met |
| mutants | 85% and 70% | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | met |
| testbench on the RTL and on both netlists | every run | 19 of 19, 24 of 24, the six fault phases in the cases run | 19 of 19, 24 of 24 | met |
| fault tests on the RTL of the release that had the fault (make mend-tests) | each fails | 6 of 6 fail with 2 and 4 banks (4 on release 3.1, 2 on release 4.0), and pass on release 4.1 | 4 of 4 | met |
| message model with a link that keeps records and acknowledgments through mirror link restarts, and repeated epochs | no error | no error in 18.4, 19.3, 20.8 and 28.7 million states | no error, restarts that empty the link | met |
| scan flush, 40 chains | every chain | passes (lengths 107 to 513) | passes | met |
| four-state reset check | no unknown control output | passes (RTL and netlist) | passes | met |
| equivalence of layout and RTL | proved | proved, by the sign-off and by the project's own proof | proved | met |
| router DRC, LVS, KLayout DRC | clean | clean | clean | met |
| spare cells | about 1%, within 30 um, fixed, own ties | 1,443 in 111 islands, farthest 24.7 um | 1,443, farthest 25.0 um | met |

The frozen outline is an L: a bounding rectangle of 283.39 x 358.56 um
(101,613 um2) with a 139.54 x 177.12 um notch at the north-east corner, an
L-shaped die of 76,898 um2 and an L-shaped core of 74,144 um2. BANKS is 2
(runs/sizing.rst). The hand-off views are described in
doc/integration.rst, release 4.1 in doc/release-4.1.rst, release 4.0 in
doc/release-4.0.rst, release 3.1 in
doc/release-3.1.rst, release 3.0 in
doc/release-3.0.rst, release 2.0 in doc/release-2.0.rst, release 1.1 in
doc/release-1.1.rst and release 1.0 in doc/release-1.0.rst.

Releases 1.0, 1.1, 2.0, 3.0, 3.1, 4.0 and 4.1 are rebuilt and signed off from clean checkouts of
their own commits, beside the locked files of their time (the lock check
compares the testbench with them):

| Release | Commit | Command | Sign-off record |
| --- | --- | --- | --- |
| 1.0 (layout 13) | fc7d07b | `make signoff SIGNOFF_ARGS=--release` | run 3 of runs/signoff-13.rst |
| 1.1 (ECO on layout 13) | 1495179 | `make signoff SIGNOFF_ARGS=--release` | run 2 of runs/signoff-eco1.rst |
| 2.0 (layout 14) | 4ecc16f | `make signoff SIGNOFF_ARGS=--release` | run 3 of runs/signoff-14.rst |
| 3.0 (layout 15) | b1121af (layout and record; the release note's commit adds documents) | `make signoff SIGNOFF_ARGS=--release` | run 5 of runs/signoff-15.rst |
| 3.1 (ECO 2 on layout 15) | 5e8b0f0 (layout, record and code; later commits add documents) | `make signoff-3.1 SIGNOFF_ARGS=--release` (`make signoff` runs 3.0's and then 3.1's) | run 2 of runs/signoff-eco2.rst |
| 3.0 and 3.1 together, on main | 477aa14 | `make signoff SIGNOFF_ARGS=--release` | run 6 of runs/signoff-15.rst and run 3 of runs/signoff-eco2.rst |
| 4.0 (layout 16) | fba3c94 (layout and record; later commits add documents) | `make signoff SIGNOFF_ARGS=--release` | run 3 of runs/signoff-16.rst |
| 4.1 (layout 17) | c352b54 (layout and record; later commits add documents and the protocol models) | `make signoff SIGNOFF_ARGS=--release` | run 3 of runs/signoff-17.rst |

At commit 1495179, `make signoff-1.0` signs off release 1.0 on the same
build. The GDS merge writes no time stamps since commit f0d9aa4, so equal
layouts give equal GDS bytes (release 1.0's DEF gives GDS sha256
f9586501..., release 1.1's 4f66d1ca...).

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
testbench, coverage and mutant checks, the directed lookup run on release
1.1's RTL and on the two lookup mutants (each must fail), the six tests of
the faults of releases 3.1 and 4.0 (`make mend-tests`: with two and four
banks on the RTL, where they pass, and on the RTL of the release that had
the fault, in tests/release-3.1 and tests/release-4.0, where each must
fail with its own lines), the tests of the clock gates (the
zero-delay race test on the RTL and both netlists, every gate open in scan
shift, and the register file's reset after a gated edge), the ring burst
test, the tests of the surviving mutants of the gated RTL, the proof of the
formal gate model, the release gate's wait-flag proof with its bad case,
the layout flow at full size, the sign-off command's early run on the
placed design, the floorplan check, the spare check with its bad cases, the
abstract check with its bad cases, and equivalence of the layout with the
RTL. `python3 scripts/port_groups.py` prints the worst slack of each port
group from a whole sign-off run (with --gating, also the worst gating check
of each clock), and `make gate-activity` the fraction of cycles in which
each clock gate is enabled on the sustained workload.
scripts/power_table.py sums the sign-off's power table by unit and register
group, and scripts/gating_plan.py predicts and measures each gate's saving.
`make signoff` rebuilds everything from a clean checkout to the GDS, runs
the whole sign-off of signoff/maglic_cce.toml and then the project's own
checks (`SIGNOFF_ARGS=--release` applies the release bars). `make handoff`
writes the hand-off views and reports under build/handoff/, and reads the
sign-off's own parasitics for the skew schedule when a whole run has left
them. `make model` runs the message model four times and the pipeline
model once, and `make model-variants` the broken variants, each of which
must fail; both run outside CI and need rumur (Debian package rumur).

Release 3.1's ECO (eco/, flow/spare_patch.tcl and
signoff/maglic_cce_eco2.toml) applies to release 3.0's rtl/ and tb/, so
make and CI no longer run it; `make signoff`, `make eco-ci` and `make
eco-handoff` at commit 683df7b run it as released.

The project needs the installed sign-off command `signoff`, whose verdict
alone signs the design off, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with
OpenROAD, KLayout, Verilator and Python 3. `.ci/run` installs pytest and
ImageMagick where they are missing.

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the project's own SRAM models |
| model/ | the Python reference model and the two protocol models |
| doc/ | the plan, the interface specification, integration notes, the design review and the protocol models |
| constraints/ | SDC by mode |
| flow/ | the layout stages, from floorplan to ECO and hand-off |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| runs/ | the run table and the records of the runs that decided something |
| eco/ | release 3.1's ECO: RTL and bench patches, the layout patch, its design description and make includes (run from commit 683df7b) |
| tests/ | directed cases, block benches, proofs, and the RTL of releases 1.1, 3.1 and 4.0 for the runs that must fail on them |
| tools/ | everything that names the team's tools |

## Known weaknesses

- The testbench's mirror peer does not take a start record whose sequence
  lies after its expected one in its own epoch as a new start, and does not
  answer a duplicate while it waits after a NAK, both of which the
  interface's Mirror list asks of a mirror. No run reaches either case,
  which needs the block's epoch to come round to the mirror's with the
  mirror's expected sequence past 2^19. The message model and the Python
  model hold both rules.
- The new-epoch rules are exercised by the bench's directed phases
  (mirror_restart, epoch_alias, start_copy, start_copy_resume) and the
  core_reset run. No random run loses a start ACK or restarts the mirror's
  link. A lost start ACK, or a NAK 0 after the numbering has wrapped,
  begins an epoch that was not needed, which costs a resend and no data.
- Around a timeout or a link reset before the start ACK, the testbench
  cannot see whether the block began a new epoch until the resend shows
  it, so its model holds the answers of those cycles back and accepts
  either outcome. It assumes that a start ACK inside the interface's "may
  or may not be taken" window before a link_rx reset was taken, judges an
  answer sent in the cycles between a timeout and its resend against the
  old epoch, and turns the ACK_DROPS check off where a held answer may
  itself have begun the epoch. No run reaches these cases. While answers
  are held, the five-cycle release check starts later.
- The core_reset run's step "a resent start record crossing its
  acknowledgment" now goes through a new epoch on the timeout, so the
  crossing within one epoch that it was written for no longer happens. Its
  checks still run and pass, and the crossing case has no test of its own.
- The start_copy tests rest on timing: the original start ACK reaches the
  block about 36 ns after the link_tx reset ends. Were it to arrive first,
  the block would still be right, and the tests would fail with "began no
  new epoch". With the 40-cycle answer delay, the bench's branch that drops
  held answers of a replaced epoch is not reached on release 4.1's RTL; it
  was reached only with delays of 20 to 34 cycles in runs outside the
  repository.
- The epoch_alias phase sees case 3a (nothing acknowledged) over 3,000
  cycles, less than one 4,096-cycle timeout. The six fault phases run in
  one run, which stops at the first failing phase, so on release 3.1's RTL
  that run reports only mirror_restart and on release 4.0's only
  start_copy; `make mend-tests` runs each alone.
- The hotline run assumes two banks and fails with four. The other eleven
  runs and the six fault tests pass with four.
- The 34-cycle lookup bound was not derived again for a covered write that
  itself waits behind an earlier descriptor's lookup of its line (a
  descriptor, then a write of its line, then a second descriptor of it).
  The lookup run's worst wait is 29 cycles. The bound holds only while
  host_rsp_ready is high, its 15-cycle host-queue term was worked out by
  hand and checked by a search outside the repository, and the bank
  pipeline model leaves out retire urgency, the four-entry host queue and
  the descriptor's age. The bound of 18 cycles for a covered write, which
  the lookup run checks, is given in the plan and not in the interface.
- The lookup run catches the lookup mutant "aged" only because it holds one
  read more than the port's six responses, so that a write waits behind the
  held read. A check of that wait guards the step, but it rests on the
  bench's count of responses matching the port.
- The simplex phase of the bench times releases from the cycle in which the
  ring node takes the CONTROL write, with the monitor's 12-cycle allowance
  for the crossing, because the bench does not see the core cycle in which
  the write takes effect. A release up to 6 cycles slower than the
  interface allows would pass it. Its edge cases (a write in the same cycle
  as a lookup response, an acknowledgment, a release, a full queue and the
  resets) rest on today's ring and release-gate latencies, and a ring reset
  during the write is accepted whether the write was carried out or
  dropped.
- Clearing the simplex bit while the standby is still lost leaves every
  descriptor of a written line waiting for an acknowledgment that does not
  come, those looked up while the bit was 1 included, until a core reset.
  The interface states this; firmware must clear the bit only once
  acknowledgments arrive again.
- The clock tree builder balances each register gate to the latest branch
  on estimated wires. On layout 16 the streamer's record gate came out late
  on the extracted wires (386.4 ps at SS, over the 380 ps limit), and the
  ECO stage takes the balance buffer off a gate whose flip-flops come
  within 4 ps of the limit (runs/layout-16.rst). On layout 17 no gate came
  that close (348.6 ps). The step does not move a gate.
- The desc_out_ready paths keep their 50 ps setup bar only through the ECO
  stage: on layout 17 the hold repair ahead of routing had sized the port
  buffer down to a hold cell (+46.9 ps), and the ECO stage sizes it back up
  while the cone keeps 8 ps of hold (+76.5 ps at sign-off,
  runs/layout-17.rst). The step acts on that port alone.
- Setup at func/SS is +13.9 ps on layout 17 (layout 16: +36.6 ps), on the
  port path from desc_in_valid into the release gate's arrival registers,
  whose 370 ps budget their placement decides. It is met, and was not
  worked on in release 4.1.
- The macro branches are balanced at SS only, so at FF the macro clock pins
  lie up to 28.0 ps off plan (the plan judges 15 ps at SS).
- A four-state simulation does not show a gate enable that lacks its reset
  term, since an unknown enable gives an edge that runs the reset branch.
  make register-reset catches it for the register file; the other gated
  groups with a reset rely on the testbench's reset runs.
- Four gates save little on the sustained workload (layout 15's run): the
  streamer's record and the CRC registers load in 94% of cycles, the first
  lookup entry of the release gate in 91% and the TX output data in 81%.
  They are kept for the hold multiplexers that they remove.
- The release gate's proofs turn each gated register into a register with a
  load enable (formalff -declockgate). That step rests on a separate
  multiclock proof of the gate model (make clock-gate-proof). The window
  proofs take 15 to 17 minutes.
- One control mutant of the sign-off's draw survives the testbench: the
  stale-slot guard of the release gate's scan (97 in layout 17's draw, 96
  in layout 16's, the compare of scan_stale held at 1). No sequence at the ports is known to tell it
  apart, and a k-induction proof of the gate's wait-flag window (make
  release-gate-window-proof, outside CI) holds on the design and on the
  mutant alike. Bit 6 of the release window constant (32 in release 3.0's
  draw) is not in this draw; the first proof (make release-gate-proof, in
  CI) bounds the waiting tags so that the head's release compare gives the
  same answer for any window constant from 2^13 to 2^15 - LAG. The proofs
  assume properties of the rest of the block that are not proved
  themselves (runs/release-2.0-lookup.rst).
- The testbench runs take 44 to 61 s against the bench's 40 s (44 s in
  release run 3 of layout 17, the aging run most of it), and the
  gate-level runs took 107 minutes of that run.
- make gate-activity reads release 2.0's RTL from its commit, so it needs
  the repository's history.
- After a lookup that takes the first claim, desc_in_ready stays low for 255
  cycles. Without that pause the hotline run's record interval rose to
  5.335 cycles, past the testbench's 5.05, so under a bank that clean writes
  keep busy descriptors wait at the port.
- The lookup run relies on internals of the testbench (the six ring
  accesses of its power-up, and a register read as the ring test's first
  action).
- The link pins end on the notch edges because the block's own notch
  obstruction has a window at each pin. The sign-off does not count a pin
  that ends on its own obstruction, which the flow's router does.
- The spare check reads the DEF, where a FIRM spare is written as FIXED, so
  it cannot tell the two apart. It checks that every spare is FIXED and tied
  by its own island's tie cells.
- The SEC-DED injection of the ecc run inverts the read data of every
  instance of a memory type at one address, so it is used only while the
  link is idle. Test mode runs host and register accesses on scan_clk, but
  no record or ACK crosses the link there, so the scan legs of the link_tx
  and link_rx clock muxes are not exercised by function.
- The message model runs with two lines and a two-entry log, and frames are
  atomic in it. Rumur's liveness proof was too slow for it, so progress is
  checked as no third resend without progress on a calm link.
- Within the time limit of a run, the message model holds at most one
  timeout that begins an epoch and one restart of the mirror's link, no
  loss of lock while the mirror has no epoch, and two answers on the return
  link only in the run without core and link resets. The start-copy case in
  an epoch begun with resume needs two restarts and is shown by the Python
  model and the testbench alone (Protocol models, What the models leave
  out).
- The epoch has no reset by design, so four-state simulations start it from
  a random two-state value.
- The repair's own log lines count fewer hold buffers than the layout
  holds, so the hold-buffer report counts from the layout.
- The SRAM macros have typical views only, so every figure that passes
  through a macro, the Liberty views and the macro power are estimates.
- The constraint audit of the sign-off takes about an hour on one thread,
  and the configuration sets patience = 5 for it.
- Releases 1.0, 1.1, 2.0, 3.0 and 3.1 keep their own weaknesses, listed in
  the README of their commits (release 3.1's, among them its ten changed
  masks and its spare reaches, in that of commit 683df7b).

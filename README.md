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

Layout 15, build 15c (release 3.0), drawn by flow/image.tcl from the routed
DEF in the clean checkout of sign-off runs 4 and 5 (runs/signoff-15.rst).
Release 3.1 changes only wiring on it: runs/maglic_cce_eco2.png marks its
patch (runs/eco-2.rst).

## Status

Release 3.1 (ECO 2 on layout 15) is the signed-off release: "SIGNOFF PASS
maglic_cce_eco2: 30 passed; not applicable: antenna, rebuilt, levels,
faults" in sign-off run 2 of runs/signoff-eco2.rst, `make signoff-3.1
SIGNOFF_ARGS=--release` on a clean checkout of commit 5e8b0f0 beside the
locked files, with the project's own checks passing (doc/release-3.1.rst).
It adds simplex release, CONTROL bit 1, by which descriptors leave without
the standby's acknowledgments, and restores the 50 ps of setup from
desc_out_ready, by a metal-only ECO on release 3.0's routed layout: ten
spare cells wired in, three hold buffers bypassed, and every cell of
release 3.0 in its place (the sign-off's frozen check: 0 cells added,
removed, resized or moved, 29 nets rerouted, base layers unchanged). Its
figures were recorded into runs/signoff.csv by the working build's run 1
(`--record`). rtl/, tb/ and the flow stay at release 3.0, and the changes
are patches in eco/ (runs/eco-2.rst).

Release 3.0 (layout 15, build 15c, commit b1121af) stays signed off by its
clean-checkout release run 5 of runs/signoff-15.rst, "SIGNOFF PASS
maglic_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults" (doc/release-3.0.rst). On main, signoff/maglic_cce.toml and
release 3.0's RTL, testbench, flow and record are unchanged since that
commit, and a clean checkout rebuilds release 3.0's DEF and GDS with the
release's sums. The clean-checkout `make signoff SIGNOFF_ARGS=--release` of
main at commit 477aa14, beside the locked files, signs off both
configurations in turn and passed whole in 237 minutes: "SIGNOFF PASS
maglic_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults" (run 6 of runs/signoff-15.rst) and "SIGNOFF PASS maglic_cce_eco2:
30 passed; not applicable: antenna, rebuilt, levels, faults" (run 3 of
runs/signoff-eco2.rst), each with the project's own checks, and every
figure equal to the record. Release
2.0 (layout 14, commit 4ecc16f) stays signed off from its own commit
(doc/release-2.0.rst).

The figures below are from sign-off run 1 of runs/signoff-eco2.rst and the
project's own checks on the same build (release 3.1), and from release
3.0's run 3 of runs/signoff-15.rst; the release runs gave the same figures.

| Target | Limit | Release 3.0 (layout 15, build 15c) | Release 3.1 (ECO 2 on layout 15) | State |
| --- | --- | --- | --- | --- |
| setup, every mode and corner, SS with 5% OCV | >= 0 | +10.1 ps (func/SS, desc_in_valid) | +10.1 ps (func/SS, desc_in_valid) | met |
| hold, every mode and corner | >= 0 | +8.4 ps (FF) | +8.4 ps (FF) | met |
| sign-off record | within 2% | 22 of 22 | written by run 1 (--record), compared in run 2 | met |
| frozen check against release 3.0's routed layout | no cell added, removed, resized or moved | not applicable | 0, 0, 0, 0; 29 nets rerouted; base layers kept | met |
| clock-gate enable setup / hold | >= 0 | +46.4 / +54.6 ps | +46.4 / +54.6 ps | met |
| port budgets (host 300, descriptors 370, link 450, ring 2,000 ps) | as stated | 24 of 24 | 24 of 24, audit passed | met |
| setup from desc_out_ready at func/SS (release 2.0's own bar, design review T4) | >= 50 ps | **+20.1 ps** (missed) | +54.8 ps (hold at shift/FF +17.1 ps) | met in 3.1 |
| core_clk insertion delay at SS | <= 380 ps | 378.9 ps | 378.9 ps | met |
| skew outside offset groups (SS / TT / FF) | <= 60 ps | 51.1 / 47.6 / 47.0 ps | 51.1 / 47.6 / 47.0 ps | met |
| achieved offsets against plan at SS | within 15 ps | 7.7 ps | 7.7 ps | met |
| registers on port paths from their clock's mean | <= 37.0 ps | 19.2 ps (core_clk, SS) | 19.2 ps (core_clk, SS) | met |
| clock-pin slew at TT | <= 60 ps | 29.1 ps | 29.1 ps | met |
| hold buffers, share of cell area (spares out) | < 7% | 6.56% | 6.56% | met |
| SLVT share of cells (spares out) | <= 25% | 17.63% | 17.63% | met |
| static IR drop per rail | <= 3% | VDD 1.796%, VSS 1.641% | VDD 1.796%, VSS 1.641% | met |
| power on the sustained workload (goal) | <= 246.7 mW | 169.99 mW | 169.99 mW | met |
| utilization of the frozen outline | 63% at the start | 60.6% at the floorplan, 65.5% routed | the same | reported |
| record interval, host accesses, dirty writes, lookup wait (goals) | 5.0, 0.876, 1.0, 34 | 4.999, 0.882, 1.000, 29 | 4.999, 0.882, 1.000, 29 | met |
| mutants | 85% and 70% | 29 of 30, 19 of 20 | 30 of 30, 19 of 20; every mutant of the new logic caught by the simplex test | met |
| testbench on the RTL and on both netlists | every run | 19 of 19, 24 of 24 | 19 of 19, 24 of 24, with the simplex phase | met |
| scan flush, 40 chains | every chain | passes | passes, the used spare flop in its chain | met |
| four-state reset check | no unknown control output | passes (RTL and netlist) | passes (patched RTL and ECO netlist) | met |
| equivalence of layout and RTL | proved | proved, by the sign-off and by the project's own proof | proved against the patched RTL, by the sign-off and by the project's own proof | met |
| router DRC, LVS, KLayout DRC | clean | clean | clean | met |
| spare cells | about 1%, within 30 um, fixed, own ties | 1,443 in 111 islands, farthest 25.0 um | 10 in use in islands 24, 46, 59; unused ones fixed, on own ties, within 30 um but for one AOI21 reach of 30.6 um | met, one reach lost by 0.6 um |

The frozen outline is an L: a bounding rectangle of 283.39 x 358.56 um
(101,613 um2) with a 139.54 x 177.12 um notch at the north-east corner, an
L-shaped die of 76,898 um2 and an L-shaped core of 74,144 um2. BANKS is 2
(runs/sizing.rst). The hand-off views are described in
doc/integration.rst (with layout 15's figures), release 3.1 in
doc/release-3.1.rst, release 3.0 in
doc/release-3.0.rst, release 2.0 in doc/release-2.0.rst, release 1.1 in
doc/release-1.1.rst and release 1.0 in doc/release-1.0.rst.

Releases 1.0, 1.1, 2.0, 3.0 and 3.1 are rebuilt and signed off from clean checkouts of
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

At commit 1495179, `make signoff-1.0` signs off release 1.0 on the same
build. The GDS merge writes no time stamps since commit f0d9aa4, so equal
layouts give equal GDS bytes (release 1.0's DEF gives GDS sha256
f9586501..., release 1.1's 4f66d1ca...).

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
testbench, coverage and mutant checks, the directed lookup run on release
1.1's RTL and on the two lookup mutants (each must fail), the tests of the
clock gates (the zero-delay race test on the RTL and both netlists, every
gate open in scan shift, and the register file's reset after a gated
edge), the ring burst test, the tests of the surviving mutants of the gated
RTL, the proof of the formal gate model, the release gate's wait-flag proof
with its bad case, the layout flow at full size, the
sign-off command's early run on the placed design, the floorplan check, the
spare check with its bad cases, the abstract check with its bad cases,
equivalence of the layout with the RTL, and release 3.1's own (`make
eco-ci`): the sign-off's function groups on the patched copies, the simplex
tests on the patched RTL, on release 3.0's RTL (which must fail), on the
mutants of the new logic and at gate level on both netlists, the ECO layout
built on the rebuilt release 3.0 layout (which must have release 3.0's
sums), its equivalence proof with the bad case that stores the complement,
the clock nets' capacitance and the spare check on the ECO layout. `python3 scripts/port_groups.py`
prints the worst slack of each port group from a whole sign-off run (with
--gating, also the worst gating check of each clock), and
`make gate-activity` the fraction of cycles in which each clock gate is
enabled on the sustained workload. scripts/power_table.py sums the
sign-off's power table by unit and register group, and
scripts/gating_plan.py predicts and measures each gate's saving.
`make signoff` rebuilds everything from a clean checkout to the GDS and
the ECO layout, and runs the whole sign-off of signoff/maglic_cce.toml
(release 3.0) and then of signoff/maglic_cce_eco2.toml (release 3.1), each
followed by the project's own checks (`SIGNOFF_ARGS=--release` applies the
release bars; `make signoff-3.0` and `make signoff-3.1` run one each).
`make eco-handoff` writes release 3.1's hand-off views under
build/handoff_eco2, and `make eco-masks` lists the masks that release 3.1
changes. `make handoff`
writes the hand-off views and reports under build/handoff/, and reads the
sign-off's own parasitics for the skew schedule when a whole run has left
them. `make model` runs the two protocol models outside CI, and needs rumur
(Debian package rumur).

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
| eco/ | release 3.1's RTL and bench patches, the layout patch, its design description and make includes |
| tests/cases/ | directed cases written by the project |
| tools/ | everything that names the team's tools |

## Known weaknesses

- Release 3.0's paths from desc_out_ready have +20.1 ps of setup at
  func/SS, against the 50 ps that release 2.0 set itself (design review T4).
  Each of the port's three branches carries a chain of hold buffers, and
  the ECO stage's trim, which budgets an endpoint's worst hold over all its
  paths, took none off. Release 3.1 bypasses one buffer on each branch by
  metal and has +54.8 ps there, with hold at shift/FF down from 32.6 to
  17.1 ps (runs/eco-2.rst). Release 3.0 itself keeps the miss.
- Release 3.1 changes ten masks (M2 to M6 and V1 to V5), though its new
  wiring lies on M2 and M3 alone: the ECO route routes each changed net
  again whole, and six nets that only gained loads had parts of their
  release 3.0 wiring on M4 to M6. A route that kept their old wiring was
  not tried.
- In release 3.1 the spare flop's QN runs 77 um from island 46, beside the
  register block, to island 24, beside the release gate, and the read-back
  and write-data nets join logic 36 and 64 um from their spares. With two
  AOI21 spares in use, 23 cells east of island 59 lie up to 30.6 um from an
  unused AOI21, 0.6 um past the 30 um reach (make check-spares lists
  them).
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
- The ECO's own equivalence proof fails on the patch that stores the
  complement with an undecided result (no relation between the registers
  found), not with a counterexample. eco-equiv-bad requires only that it
  fails.
- The insertion delay of core_clk at SS is 378.9 ps, 1.1 ps under its
  limit of 380 ps: the gates stand in the tree, and the tree is balanced to
  the latest gated branch.
- Hold buffers take 6.56% of the standard-cell area on build 15c, under
  the 7% limit but above release 2.0's 4.92%. Build 15b, whose global-route
  stage repaired hold against an estimate that read the gated tree up to
  48 ps late, had 8.19% (runs/layout-15.rst).
- The macro branches are balanced at SS only, so at TT and FF the macro
  clock pins lie up to 20.4 and 30.5 ps off plan on build 15c (the plan judges 15 ps at
  SS). A delay buffer in front of a gate moves a branch by 18 to 33 ps,
  not the 18.7 ps that the ECO stage's retune assumes.
- A four-state simulation does not show a gate enable that lacks its reset
  term, since an unknown enable gives an edge that runs the reset branch.
  make register-reset catches it for the register file; the other gated
  groups with a reset rely on the testbench's reset runs.
- Four gates save little on the sustained workload: the streamer's record
  and the CRC registers load in 94% of cycles, the first lookup entry of the
  release gate in 91% and the TX output data in 81%. They are kept for the
  hold multiplexers that they remove.
- The release gate's proofs turn each gated register into a register with a
  load enable (formalff -declockgate). That step rests on a separate
  multiclock proof of the gate model (make clock-gate-proof). The window
  proofs now take 15 to 17 minutes, against about 10 before the gates.
- Two mutants of release 3.0's draw survive the testbench: the stale-slot
  guard of the release gate's scan (control 96) and bit 6 of the release
  window constant (32). The constant's mutant survived in release 1.1 (as
  31), was not in release 2.0's draw, and the gated RTL's draw took it
  again. No test at the ports catches either. For the constant's mutant,
  the first proof of the release gate (make release-gate-proof) shows that
  the head's release compare gives the same answer for any window constant
  from 2^13 to 2^15 - LAG, the mutant's value included, in every state of
  the proof's environment. For the stale-slot guard's mutant no check of
  the project shows a difference: the window proof holds on it as on the
  design (the bullet on the control mutant, below). Release 3.1's draw on
  the patched RTL catches 30 of 30 of the whole draw and 19 of 20 control
  mutants, with control 96 surviving.
- The testbench runs take 48 s against the bench's 40 s, and the
  gate-level runs of the aging test on the routed netlist took over an hour
  each in sign-off run 1.
- make gate-activity reads release 2.0's RTL from its commit, so it needs
  the repository's history.
- After a lookup that takes the first claim, desc_in_ready stays low for 255
  cycles. Without that pause the hotline run's record interval rose to
  5.335 cycles, past the testbench's 5.05, so under a bank that clean writes
  keep busy descriptors wait at the port. The pause also closed intake two
  to three times in the workload run.
- The lookup bound of 34 cycles holds only while host_rsp_ready is high.
  The 15-cycle term of the host queue in its derivation was worked out by
  hand and checked by a search outside the repository; the bank pipeline
  model leaves out retire urgency, the four-entry host queue and the
  descriptor's age. The bound of 18 cycles for a covered write, which the
  lookup run checks, is given in the plan and not in the interface.
- One control mutant survives the testbench: the stale-slot guard of the
  release gate's scan (96, the compare of scan_stale held at 1). No sequence at
  the ports is known to tell it apart, and a k-induction proof of the gate's
  wait-flag window (make release-gate-window-proof, about a quarter of an
  hour on the gated RTL, outside CI) holds on the design and on the mutant
  alike. Bit 6 of the release window constant (32 in release 3.0's whole
  draw, 31 in release 1.1's, not in release 2.0's) also survives; the
  first proof (make release-gate-proof, in CI) bounds the waiting tags so
  that the head's release compare gives the same answer for any window
  constant from 2^13 to 2^15 - LAG, the mutant's among them, and that
  proof with the mutant applied passed on release 2.0's gate. The proofs
  assume properties of the rest of the block that are not proved themselves
  (runs/release-2.0-lookup.rst).
- The lookup run relies on internals of the locked testbench (the six ring
  accesses of its power-up, and a register read as the ring test's first
  action), because the sign-off admits no further bench run.
- Release 2.0's ECO stage and the sign-off disagreed by up to 10 ps on the
  hold of port paths in shift/FF and by 6 ps on some macro clock arrivals,
  so its layout was closed with padding under 12 ps of port hold. The causes
  were the layout tool's own extraction, constraints read before the
  parasitics, and the layout tool's timing of two gate inputs on one net as
  switching together. The ECO stage now reads the sign-off's own parasitics
  and agrees with it within 0.6 ps on port hold and 0.1 ps on bank 0's
  macro clock arrivals on release 2.0's layout (runs/timer-trace.rst). The
  earlier layout stages are unchanged.
- The link pins end on the notch edges because the block's own notch
  obstruction has a window at each pin. The sign-off does not count a pin
  that ends on its own obstruction, which the flow's router does.
- The spare check reads the DEF, where a FIRM spare is written as FIXED, so
  it cannot tell the two apart. It checks that every spare is FIXED and tied
  by its own island's tie cells, and release 2.0's routed DEF passes.
- The SEC-DED injection of the ecc run inverts the read data of every
  instance of a memory type at one address, so it is used only while the
  link is idle. Test mode runs host and register accesses on scan_clk, but
  no record or ACK crosses the link there, so the scan legs of the link_tx
  and link_rx clock muxes are not exercised by function.
- The message model runs with a two-entry log, and frames are atomic in it.
- The epoch has no reset by design, so four-state simulations start it from
  a random two-state value.
- The repair's own log lines count fewer hold buffers than the layout
  holds, so the hold-buffer report counts from the layout.
- The SRAM macros have typical views only, so every figure that passes
  through a macro, the Liberty views and the macro power are estimates.
- The constraint audit of the sign-off takes about an hour on one thread,
  and the configuration sets patience = 5 for it.
- Releases 1.0 and 1.1 keep their own weaknesses, listed in the README of
  commit 1495179.

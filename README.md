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

## Status

Release 1.1 (commit 1495179) is the **signed-off** release. It is a
functional ECO on the release 1.0 routed database (layout 13): a bank holds
back only writes to clean lines while its write-back buffer is nearly full
or a retire is urgent, as Maglic-CCE interface, Host port, states, where
release 1.0 held back every host write (runs/eco-1.rst). Its configuration
gave SIGNOFF PASS in run 2 of runs/signoff-eco1.rst, a clean checkout of
commit 70acb17 with `make signoff SIGNOFF_ARGS=--release`: "SIGNOFF PASS
maglic_cce_eco1: 30 passed; not applicable: antenna, rebuilt, levels,
faults", with the record compared (20 of 20) and the project's own checks
passing.

Release 2.0 is in progress on main. Its RTL now carries release 1.1's
change (rtl/cce_bank.sv), and tb/ is release 1.1's testbench, so the
release 1.1 patches, its ECO configuration and its ECO scripts have left
main. Release 2.0 is not signed off yet: the layout that main builds is a
new layout of the folded RTL and has had no sign-off run.

The table gives release 1.1's figures on its ECO layout, from run 1 of
runs/signoff-eco1.rst unless the row says otherwise, with the make targets
of commit 1495179; run 2 repeated every one of them.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| setup, every mode and corner, SS with 5% OCV | >= 0 | +8.2 ps (func/SS, desc_out_ready to u_release_gate.output_count[0]) | sign-off slack, run 1 | met |
| hold, every mode and corner | >= 0 | +5.2 ps (shift/FF, host_req_wdata[48]) | sign-off slack, run 1 | met |
| port budgets (host 300, descriptors 370, link 450, ring 2,000 ps) | as stated | read in both modes, 24 of 24 items, audit passed | sign-off sdc, run 1 | met |
| core_clk insertion delay at SS | <= 380 ps | 361.8 ps | make measure with the sign-off SPEF, run 1's build, commit 6342f8b | met |
| skew outside offset groups | <= 60 ps | 36.3 / 31.2 / 29.1 ps (SS / TT / FF) | the same | met |
| achieved offsets against plan at SS | within 15 ps | within 12.7 ps, 30 pins (12.0 in the skew schedule report) | the same, and make eco-handoff | met |
| hold buffers, share of cell area, counted on the ECO database | < 7% | 4.66% (8,216 cells, 695.9 um2, 28 from the ECO) | make measure and make eco-handoff | met |
| SLVT share of cells | <= 25% | 15.44% | make measure | met |
| static IR drop per rail | <= 3% | VDD 2.164%, VSS 2.366% | sign-off ir, run 1 | met |
| record interval | <= 5.0 cycles | 4.999 | testbench run workload, run 1 | met |
| host accesses per cycle (goal: release 1.0's 0.876) | >= 0.876 | 0.880 | testbench run workload, sign-off goals, run 1 | met |
| writes to dirty lines per cycle beside a full buffer (goal) | >= 1.0 | 1.000 (release 1.0 RTL: 0.571, and the directed run fails) | testbench run hotline, run 1; make eco-bench-release | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off mutants, run 1 | met |
| coverage | 90% lines and branches | 100% / 100% | sign-off coverage, run 1 | met |
| testbench on the patched RTL and on both netlists | every run | bench 19 of 19, gatesim 24 of 24 | sign-off bench and gatesim, run 1 | met |
| frozen: ports, pins, order, outline, clock tree, placement | unchanged but the except list | passed; 54 added, 0 removed, 192 resized, 19 moved (listed), 449 nets rerouted | sign-off frozen, run 1 | met |
| scan flush, 40 chains | every chain | passes | make scan-flush, run 1 | met |
| four-state reset check | no unknown control output | passes (patched RTL and netlist) | make four-state, run 1 | met |
| equivalence of the ECO layout and the patched RTL | proved | proved, by the sign-off and by the project's own proof | sign-off equiv, make eco-equiv, run 1 | met |
| router DRC, LVS | clean | 0 violations, LVS passes | sign-off routing, lvs, run 1 | met |
| KLayout DRC | clean | passes | sign-off drc, run 1 | met |
| bank pipeline model | passes | passes, 33,234,157 states | make model, commit b4eb674 | met |

The frozen outline is an L: a bounding rectangle of 283.39 x 358.56 um
(101,613 um2) with a 139.54 x 177.12 um notch at the north-east corner, an
L-shaped die of 76,898 um2 and an L-shaped core of 74,144 um2. BANKS is 2
(runs/sizing.rst). The hand-off views are described in
doc/integration.rst, release 1.1 in doc/release-1.1.rst and release 1.0 in
doc/release-1.0.rst.

Releases 1.0 and 1.1 are rebuilt and signed off from clean checkouts of
their own commits, beside the locked files of their time (the lock check
compares the testbench with them):

| Release | Commit | Command | Sign-off record |
| --- | --- | --- | --- |
| 1.0 (layout 13) | fc7d07b | `make signoff SIGNOFF_ARGS=--release` | run 3 of runs/signoff-13.rst |
| 1.1 (ECO on layout 13) | 1495179 | `make signoff SIGNOFF_ARGS=--release` | run 2 of runs/signoff-eco1.rst |

At commit 1495179, `make signoff-1.0` signs off release 1.0 on the same
build. The GDS merge writes no time stamps since commit f0d9aa4, so equal
layouts give equal GDS bytes (release 1.0's DEF gives GDS sha256
f9586501..., release 1.1's 4f66d1ca...).

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
testbench, coverage and mutant checks, the layout flow at full size, the
sign-off command's early run on the placed design, the floorplan check, the
abstract check with its bad cases, and equivalence of the layout with the
RTL. `make signoff` rebuilds everything from a clean checkout to the GDS and
runs the whole sign-off of signoff/maglic_cce.toml and the project's own
checks (`SIGNOFF_ARGS=--release` applies the release bars). `make handoff`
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
| tests/cases/ | directed cases written by the project |
| tools/ | everything that names the team's tools |

## Known weaknesses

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
  release gate's scan (the compare of scan_stale held at 1). No sequence at
  the ports is known to tell it apart, and a k-induction proof of the gate's
  wait-flag window (make release-gate-window-proof, about 10 minutes,
  outside CI) holds on the design and on the mutant alike. The release-window
  constant that survived in release 1.1 is not in release 2.0's draw, and
  the first proof (make release-gate-proof, in CI) covers it. The proofs
  assume properties of the rest of the block that are not proved themselves
  (runs/release-2.0-lookup.rst).
- The lookup run relies on internals of the locked testbench (the six ring
  accesses of its power-up, and a register read as the ring test's first
  action), because the sign-off admits no further bench run.
- The layout tool's timer and the sign-off's disagree by up to 10 ps on two
  kinds of figures: the hold of port paths in shift/FF and the arrival of
  some macro clock pins. The ECO stage pads port endpoints under 12 ps of
  hold and retunes the macro branches from the project's own measure, which
  uses the sign-off's timer (runs/layout-14.rst); the cause of the
  difference was not traced.
- The link pins end on the notch edges because the block's own notch
  obstruction has a window at each pin. The sign-off does not count a pin
  that ends on its own obstruction, which the flow's router does.
- The spare check reads the DEF's connections only. It does not check that
  the spares are fixed, or that each island's inputs hang on its own tie
  cells.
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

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

Layout 14, drawn by flow/image.tcl from the routed DEF of sign-off run 3
(runs/signoff-14.rst).

## Status

Release 2.0 (layout 14) is **signed off**. It is built from the RTL of record, which carries
release 1.1's change, a bounded descriptor lookup and a rebuilt output
buffer of the release gate. The layout adds 111 islands of spare cells for
metal-only changes and puts the link pins on the notch edges, in release
1.1's frozen outline and pins (doc/release-2.0.rst, runs/layout-14.rst).
Its configuration, signoff/maglic_cce.toml, gave SIGNOFF PASS in run 2 of
runs/signoff-14.rst, the working build of commit 33134d0 with
`make signoff SIGNOFF_ARGS=--record`: "SIGNOFF PASS maglic_cce: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record". The
project's own checks passed on the same build. Run 3 there, a clean checkout of commit 4fda826 with `make signoff
SIGNOFF_ARGS=--release` beside the locked files, gave "SIGNOFF PASS maglic_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults", with the record compared (22 of
22), the project's own checks passing and the same layout DEF and GDS
bytes as run 2.

The figures below are from run 2 unless the row says otherwise. The
layout is that of commit 33134d0; later commits change only documents, the
record and a report script.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| setup, every mode and corner, SS with 5% OCV | >= 0 | +15.0 ps (func/SS, desc_in_valid to u_release_gate.reserved[6]) | sign-off slack, run 2 | met |
| hold, every mode and corner | >= 0 | +3.6 ps (shift/FF, scan_in[15]) | sign-off slack, run 2 | met |
| setup of every path from desc_out_ready at func/SS (goal) | >= 50 ps | +67.9 ps (into u_release_gate.output_popped) | sign-off endpoint table, run 2 | met |
| port budgets (host 300, descriptors 370, link 450, ring 2,000 ps) | as stated | read in both modes, 24 of 24 items, audit passed | sign-off sdc, run 2 | met |
| core_clk insertion delay at SS | <= 380 ps | 352.0 ps | make measure with the sign-off SPEF, run 2 | met |
| skew outside offset groups | <= 60 ps | 29.0 / 23.4 / 20.1 ps (SS / TT / FF) | the same | met |
| achieved offsets against plan at SS | within 15 ps | within 8.3 ps, 30 pins | the same | met |
| hold buffers, share of cell area | < 7% | 4.92% without the spares, 4.86% with them | make measure, run 2 | met |
| SLVT share of cells | <= 25% | 20.25% without the spares, 19.96% with them | make measure, run 2 | met |
| static IR drop per rail | <= 3% | VDD 2.164%, VSS 2.366% | sign-off ir, run 2 | met |
| utilization of the frozen outline (target 63%) | none after the floorplan | 63.3% at the floorplan, 67.4% routed | make measure, run 2 | met |
| record interval | <= 5.0 cycles | 4.999 (hotline's busy bank 5.01, its check 5.05) | testbench runs workload and hotline, run 2 | met |
| host accesses per cycle (goal) | >= 0.876 | 0.882 | sign-off goals, run 2 | met |
| writes to dirty lines per cycle beside a full buffer (goal) | >= 1.0 | 1.000 | sign-off goals, run 2 | met |
| lookup wait from the desc_in handshake (goal) | <= 34 cycles | 29 (release 1.1's RTL: fails, waits of 906 cycles) | sign-off goals, run 2; make lookup-release | met |
| mutants | 85% and 70% | 30 of 30, 19 of 20 | sign-off mutants, run 2 | met |
| coverage | 90% lines and branches | 100% / 100% | sign-off coverage, run 2 | met |
| testbench on the RTL and on both netlists | every run | bench 19 of 19, gatesim 24 of 24 | sign-off bench and gatesim, run 2 | met |
| spare cells | about 1%, every cell within 30 um | 1,443 cells in 111 islands, 1.07%, farthest cell 27.1 um | make check-spares, commit 33134d0 | met |
| scan flush, 40 chains | every chain | passes, spare flops included | make scan-flush, run 2 | met |
| four-state reset check | no unknown control output | passes (RTL and netlist) | make four-state, run 2 | met |
| equivalence of layout and RTL | proved | proved, by the sign-off and by the project's own proof | sign-off equiv, make equiv, run 2 | met |
| router DRC, LVS | clean | 0 violations, LVS passes | sign-off routing, lvs, run 2 | met |
| KLayout DRC | clean | passes, link pins on the notch edges | sign-off drc, run 2 | met |
| bank pipeline model | passes | passes, 39,259,889 states | make model, commit 9f25610 | met |

The frozen outline is an L: a bounding rectangle of 283.39 x 358.56 um
(101,613 um2) with a 139.54 x 177.12 um notch at the north-east corner, an
L-shaped die of 76,898 um2 and an L-shaped core of 74,144 um2. BANKS is 2
(runs/sizing.rst). The hand-off views are described in
doc/integration.rst, release 2.0 in doc/release-2.0.rst, release 1.1 in
doc/release-1.1.rst and release 1.0 in doc/release-1.0.rst.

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
testbench, coverage and mutant checks, the directed lookup run on release
1.1's RTL and on the two lookup mutants (each must fail), the release
gate's wait-flag proof with its bad case, the layout flow at full size, the
sign-off command's early run on the placed design, the floorplan check, the
spare check with its bad case, the abstract check with its bad cases, and
equivalence of the layout with the RTL. `python3 scripts/port_groups.py`
prints the worst slack of each port group from a whole sign-off run. `make signoff` rebuilds everything from a clean checkout to the GDS and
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

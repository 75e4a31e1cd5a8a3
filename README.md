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

Release 1.0 (commit fc7d07b, layout 13) is **signed off** by run 3 below
(SIGNOFF PASS). Release 1.1, a functional ECO on that database, is **not
signed off**: its patched RTL and testbench pass the function checks, but its
ECO layout has not closed timing and has had no whole sign-off run or
equivalence proof (runs/eco-1.rst, section Result). The table below is
therefore release 1.0's, and the ECO's open items follow it.

The RTL of release 1.0 is frozen at commit 457c5ac.
Layout 13 is built from commit ab778cb onward, and every clean build since
has given the same routed DEF. Timing is flat, because the block is one
level. The figures below come from whole sign-off runs of clean
checkouts, recorded in runs/signoff-13.rst:

- run 1: commit 6eb216b, `signoff run ... --record` and the project's own
  checks on the same build, with `make handoff` after it (SIGNOFF FAIL:
  the constraint audit ran out of time, all else passed);
- run 2: commit f753955, `make signoff SIGNOFF_ARGS=--release` (SIGNOFF
  FAIL: only the record check, which missed the four audit figures that
  run 1 could not write; the project's own checks passed);
- run 3: the build of run 2, `signoff run ... --record`, which completed
  runs/signoff.csv and gave SIGNOFF PASS with every check passed or not
  applicable (lock, design, bench, slack, electrical, sdc, ir, drc, lvs,
  equiv and the rest).

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| setup, every mode and corner, SS with 5% OCV | >= 0 | +8.5 ps (func/SS, desc_out_ready to u_release_gate.output_data) | sign-off slack, runs 1 and 2 | met |
| hold, every mode and corner | >= 0 | +5.5 ps (shift/FF) | sign-off slack, runs 1 and 2 | met |
| port budgets (host 300, descriptors 370, link 450, ring 2,000 ps) | as stated | read in both modes, 24 of 24 items, audit passed | sign-off sdc, run 2 | met |
| core_clk insertion delay at SS | <= 380 ps | 361.7 ps | make measure, run 1 | met |
| skew outside offset groups | <= 60 ps | 36.3 / 31.2 / 29.0 ps (SS / TT / FF) | make measure, run 1 | met |
| achieved offsets against plan at SS | within 15 ps | within 12.6 ps, 30 pins | make measure, run 1 | met |
| hold buffers, share of cell area | < 7% | 4.66% (8,188 cells, 695.8 um2) | make measure and make handoff, run 1 | met |
| SLVT share of cells | <= 25% | 15.43% | make measure, run 1 | met |
| starting utilization over the L | 63% | 63.3% | make measure, run 1 | met |
| static IR drop per rail | <= 3% | VDD 2.164%, VSS 2.366% | sign-off ir, runs 1 and 2 | met |
| record interval | <= 5.0 cycles | 4.999 | testbench run workload, runs 1 and 2 | met |
| host accesses per cycle | 1, less stream conflicts | 0.876 | testbench run workload, runs 1 and 2 | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off mutants, runs 1 and 2 | met |
| coverage | 90% lines and branches | 100% / 100% | sign-off coverage, runs 1 and 2 | met |
| scan flush, 40 chains | every chain | passes | make scan-flush, run 1 | met |
| four-state reset check | no unknown control output | passes (RTL and netlist) | make four-state, run 1 | met |
| equivalence of layout and RTL | proved | proved | make equiv and sign-off equiv, run 1 | met |
| router DRC, LVS | clean | 0 violations, LVS passes | sign-off routing, lvs, runs 1 and 2 | met |
| KLayout DRC | clean | passes | sign-off drc, runs 1 and 2 | met |
| buffer at every switching port | every port | every port | sign-off electrical, runs 1 and 2 | met |
| abstract with the notch | usable by a parent | 22 of 22 items | make check-abstract, run 1 | met |

The frozen outline is an L: a bounding rectangle of 283.39 x 358.56 um
(101,613 um2) with a 139.54 x 177.12 um notch at the north-east corner, an
L-shaped die of 76,898 um2 and an L-shaped core of 74,144 um2. BANKS is 2
(runs/sizing.rst). The hand-off views are described in
doc/integration.rst and release 1.0 in doc/release-1.0.rst.
No item is open. The release bars (--release) were applied in run 2,
whose only failure was the record that run 3 completed; no run with
--release has been made since.

Release 1.1 makes a bank hold back only writes to clean lines while its
write-back buffer is nearly full or a retire is urgent, as Maglic-CCE
interface, Host port, states. Its state, from the runs of commit f022ffc
recorded in runs/eco-1.rst:

| Item | State |
| --- | --- |
| directed run (hotline) on the release 1.0 RTL | fails, as it must: 35 of 60 writes to dirty lines held back |
| directed run on the patched RTL | passes, dirty_writes_per_cycle 1.000 (0.571 on release 1.0) |
| workload on the patched RTL | host accesses 0.880 per cycle, 4.999 cycles per line |
| lock, design, bench, coverage, mutants on the patched copies | pass (29 of 30, 19 of 20 mutants) |
| protocol models | pass, unchanged |
| patch without spare cells | not metal-only: the correct patch adds 10,574 cells and removes 14,379 |
| ECO layout | open: routes clean, hold +1.8 ps, setup -33.9 ps (TNS -4.6 ns) in the flow's extraction after eight rounds, on the host port's request queue |
| equivalence of the ECO layout, frozen check, whole sign-off | not run on a closed ECO layout |

Release 1.0's own configuration still passes on its build: run 4 of
runs/signoff-13.rst (commit ce6285b, a working build with the release DEF)
gave SIGNOFF PASS with 29 checks passed, the record compared 19 of 19
figures, and the project's own checks passed.

The GDS merge writes no time stamps since commit f0d9aa4, so equal layouts
now give equal GDS bytes: two merges of the release 1.0 DEF gave the same
sha256 (f9586501...). Release 1.0's own GDS sum in doc/release-1.0.rst was
taken before that change.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
testbench and mutant checks on release 1.0 and on the patched copies of
release 1.1, the directed run of release 1.1 against the release 1.0 RTL,
the layout flow at full size, the sign-off command's early run on the placed design, the floorplan check, the abstract
check with its bad cases, and equivalence of the layout with the RTL.
`make signoff` rebuilds everything from a clean checkout to the GDS,
the release 1.1 ECO included, and runs the whole sign-off of the ECO
configuration (signoff/maglic_cce_eco1.toml) and the project's own checks on
the ECO layout. `make signoff-1.0` does the same for release 1.0 on its own
build (about 100 minutes on eight cores), and `SIGNOFF_ARGS=--release`
applies the release bars to either. `make eco-layout` runs the ECO stage on
the release 1.0 database, and `make eco-except` writes the frozen table's
list of removed and moved cells from its reports. `make handoff` writes the
hand-off views and reports under build/handoff/, and reads the sign-off's own parasitics for the skew
schedule when a whole run has left them. `make model` runs the two protocol
models outside CI, and needs rumur (Debian package rumur).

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
| eco/ | the release 1.1 patches of the RTL and the testbench, the patched design list and the ECO's make rules |
| tools/ | everything that names the team's tools |

## Known weaknesses

- Two mutants survive the testbench while both bars are met: the 15-bit
  release-window constant and the stale-slot guard of the release gate's
  scan. The release run keeps directed tests for both (tags 16,388 to
  16,444 records old, and descriptors written into the slot under scan),
  but a tag that old has always had its wait flag cleared by earlier scan
  visits, so no sequence at the ports is known to tell either mutant apart.
- The SEC-DED injection of the ecc run inverts the read data of every
  instance of a memory type at one address, so it is used only while the
  link is idle. Test mode runs host and register accesses on scan_clk, but
  no record or ACK crosses the link there, so the scan legs of the link_tx
  and link_rx clock muxes are not exercised by function.
- A bank of release 1.0 holds back every host write while its write-back
  buffer is nearly full or a retire is urgent, writes to dirty lines
  included, which shows at host_req_ready, where Maglic-CCE interface says
  that only writes to clean lines wait. Release 1.1 patches this in
  eco/rtl.patch, but its ECO layout has not closed, so the released layout
  still has the difference. The bank pipeline model follows the interface.
- The release 1.1 ECO layout does not close: the correct patch copies the
  whole input cones of 3,136 register inputs (10,574 cells), and setup stays
  33.9 ps short at the host port's request queue, where ``host_clean`` brings
  the bank's clean-lookup registers into the queue's pop select. An earlier
  patch of 12 cells, whose nets were paired by simulated values, was proved
  not equivalent (runs/eco-1.rst).
- In the simulator, the core_reset run of release 1.1 fails the testbench's
  own 32-cycle allowance for a release-gate lookup (45 cycles behind a
  stream of clean writes). It passes in Verilator and with seeds 1 to 16,
  and the specification gives no lookup bound.
- The bank pipeline model shows the drain priority and the used count of
  the write-back buffer, but not the need for the reserved entry or the
  retire threshold, and it does not follow sequence numbers (Protocol
  models, What the models leave out).
- The message model runs with a two-entry log, and frames are atomic in it.
- The epoch has no reset by design, so four-state simulations start it from
  a random two-state value.
- Setup closes by 8.5 ps at func/SS on desc_out_ready, whose input budget
  leaves about 350 ps for nine levels of release logic. The layout closes
  setup with a 10 ps guard band, the largest flow-to-sign-off gap measured
  (runs/layout-13.rst). A port register would be the fix at the cause.
- The scan_clk balance matches the domains' mean arrival at SS. At FF the
  link and ring domains arrive 19 to 30 ps ahead of the core, and shift
  hold passes there by 29.8 ps at the outputs.
- The link pins stay 0.1 um inside the notch edges, because the router
  counts the notch as an obstruction. The abstract gives a window to each,
  and the window of link_tx_data[8] is trimmed to the minimum spacing beside
  a wire of the block.
- The repair's own log lines count 32 fewer hold buffers at global routing
  than the layout holds, so the hold-buffer report counts from the layout.
- The SRAM macros have typical views only, so every figure that passes
  through a macro, the Liberty views and the macro power are estimates.
- The constraint audit of the sign-off takes about 65 minutes on one
  thread, and the configuration sets patience = 5 for it.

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

The design is **not signed off**. The RTL is frozen at commit 457c5ac,
and the figures below come from layout 12, built from commit ee37f8d
(rebuilt identically from a clean checkout of commit 2d8fdb8), and from the
whole sign-off run of it recorded in runs/signoff-full.rst (SIGNOFF FAIL: ir, sdc and record failed, slack and electrical open). Timing is flat,
because the block is one level.

| Target | Limit | Measured | Source | State |
| --- | --- | --- | --- | --- |
| setup, func, SS with 5% OCV | >= 0 | -0.17 ps, 1 of 40,978 endpoints | sign-off slack | open |
| setup and hold, other modes and corners | >= 0 | met, except shift output hold | sign-off slack | met |
| hold at the outputs in shift | >= 0 | -85.5 ps (SS), -81.2 ps (FF) | sign-off slack | open |
| port budgets (host 300, descriptors 370, link 450, ring 2,000 ps) | as stated | in the SDC, judged | sign-off sdc | met |
| core_clk insertion delay at SS | <= 380 ps | 354.0 ps | make measure | met |
| skew outside offset groups | <= 60 ps | 35.4 / 30.1 / 27.8 ps (SS / TT / FF) | make measure | met |
| achieved offsets against plan at SS | within 15 ps | within 11.7 ps, 30 pins | make measure | met |
| hold buffers, share of cell area | < 7% | 5.13% | make measure | met |
| SLVT share of cells | <= 25% | 21.52% | make measure | met |
| starting utilization over the L | 63% | 63.3% | make measure | met |
| static IR drop per rail | <= 3% | VSS 3.066% | sign-off ir | open |
| record interval | <= 5.0 cycles | 4.999 | testbench run workload | met |
| host accesses per cycle | 1, less stream conflicts | 0.876 | testbench run workload | met |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off mutants | met |
| coverage | 90% lines and branches | 99.8% / 99.8% | sign-off coverage | met |
| scan flush, 40 chains | every chain | passes | make scan-flush | met |
| four-state reset check | no unknown control output | passes (RTL and netlist) | make four-state | met |
| equivalence of layout and RTL | proved | proved | make equiv | met |
| router DRC, LVS | clean | 0 violations, LVS passes | sign-off routing, lvs | met |
| KLayout DRC | clean | passes | sign-off drc | met |
| buffer at every switching port | every port | host_rsp_ready has none | sign-off electrical | open |
| SDC read in every mode | clean | scan.sdc fixed after the whole run | sign-off sdc | open |

The frozen outline is an L: a bounding rectangle of 283.39 x 358.56 um
(101,613 um2) with a 139.54 x 177.12 um notch at the north-east corner, an
L-shaped die of 76,898 um2 and an L-shaped core of 74,144 um2. BANKS is 2
(runs/sizing.rst). Every open item stands in signoff/pending with its
figure and cause.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
testbench and mutant checks, the layout flow at full size, the sign-off
command's early run on the placed design, and the floorplan check.
`make signoff` rebuilds everything from a clean checkout to the GDS and
runs the whole sign-off and the project's own checks; `make model` runs the
two protocol models (outside CI); `make handoff` writes the hand-off views
under build/handoff/.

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

- Four mutants survive the testbench while both bars are met: a syndrome
  bit of one SEC-DED decoder (ECC_INJECT flips only bits 0 and 1 of a
  word), the scan leg of the core clock mux (no run toggles scan_clk), the
  15-bit release-window constant and a stale-slot guard of the release
  gate's scan (both visible only for a tag older than 16,384 records).
- The bank pipeline model did not reproduce the write-back buffer hazards at
  its size (doc/protocol_models.rst), so the drain priority is held by the
  testbench run hotline alone.
- The message model runs with a two-entry log, and frames are atomic in it.
- The epoch has no reset by design, so four-state simulations start it from
  a random two-state value.
- The layout's own timing reads setup +8.5 ps where the sign-off reads
  -0.17 ps at one endpoint. The layout's hold figure is -2.7 ps on the
  scan_en tree in shift.

Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. The first review
gave ten faults (R1 to R10) and a later review of the plan gave six more
(S1 to S6). Release 2.0 collected six findings on release 1.1 (T1 to T6),
and its plan was reviewed in turn (V1 to V7). Release 3.0 collected four
findings on release 2.0 (X1 to X4), and its plan was reviewed (W1 to W5). Every fault is fixed in the
plan or the specification, or listed as open, and each row names the test or
run that shows the fix. The plan of release 3.1 was reviewed as well (Design
review of the architecture plan, section Review of the release 3.1 plan).
Its five findings keep that section's ids, X1 to X5, under Release 3.1, and
are distinct from release 3.0's X1 to X4.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every host write read and wrote the single-port state macro, so one line written every cycle ran at half rate and an all-write load gave about 0.8 accesses per cycle with four banks (0.6 with two).
     - high
     - Dirty bits also in flip-flops, so a write to a dirty line needs no state access. The version advances when a line turns dirty. An eight-entry write-back buffer with same-line merge and the compare in R. A run of writes to different clean lines of one bank is taken at one every two cycles.
     - testbench runs workload and hotline (one line written every cycle); pipeline model
   * - R2
     - Three host writes to bank 0 filled the write-back buffer, the streamer's slot slipped two cycles and the record rate fell to 263 M/s.
     - high
     - The streamer has the first claim on the state port and one buffer entry is kept for its write-back.
     - testbench runs workload (at most 5.0 cycles per record) and hotline (4.987 under writes and lookups to the streamer's bank)
   * - R3
     - A 15-bit release tag compared within half its range ages out after 16,384 records. With desc_out_ready low for longer, a releasable descriptor waited another 61 us, or for ever once writes stopped.
     - high
     - 256 wait flags in flip-flops, cleared by a background scan once the acknowledged sequence has passed the tag.
     - testbench runs release (desc_out_ready low across 16,484 records) and aging (across 2^19 + 24,576 records); message model (no_wait_scan)
   * - R4
     - A write to line 5 waited behind a stalled write to bank 0 while the descriptor for line 5 found the line clean in bank 1 and left before the write was stored.
     - high
     - A descriptor covers every write accepted in an earlier cycle. Its lookup waits while such a write to its line has not reached M, and host requests win over lookups.
     - tests/cases protocol_write_then_descriptor; pipeline model
   * - R5
     - With the log full, the streamer reused entry S on the acknowledgment and wrote record S+256 as the walk read header S, so the walk cleared in_flight of the wrong line and released its descriptor early.
     - high
     - A log entry is free only once the retire walk has read its header.
     - tests/cases protocol_log_entry_reuse; message model
   * - R6
     - With dense packing the last 128 bits of a lone record waited for the next record, so on an idle engine its descriptor was never released.
     - high
     - Frames of two records in five flits, closed after one record by a 128-bit filler when no further record is coming.
     - tests/cases protocol_lone_record; message model
   * - R7
     - Valid dropped inside frames, so after a core reset in mid-frame the peer read every record 128 bits off and NAKed for ever.
     - high
     - A frame starts only with all its flits in the TX FIFO, every flush, rewind, resend and reset is followed by an idle flit, and the peer aligns on the first valid flit after an idle.
     - testbench runs core_reset and link_reset with resets in each flit of a frame
   * - R8
     - An acknowledgment from before a core reset (ACK 299,900) was ahead of the cleared acknowledged sequence, released descriptors at once and stalled the log.
     - high
     - An acknowledgment is taken only between the acknowledged sequence and the last one sent, and dropped ones are counted. The epoch of S2 replaces the start-flag rule of the first fix.
     - testbench run core_reset with acknowledgments in flight; tests/cases protocol_stale_start_ack; message model
   * - R9
     - The kit's SRAM models OR each write into the old word and start as X, so the clearing sweep left X, the first read returned X and a rewritten line read as a double error.
     - high
     - The project's own model for all five macro types, which overwrites the word and gives X only for an unknown address or enable, used in every simulation.
     - every testbench run; the four-state reset check
   * - R10
     - The sizing rule picks two banks whenever four give about 103,000 to 110,000 cells, and two banks gave at most 0.6 host writes per cycle under the first slot budget.
     - medium
     - With R1 the slots at two banks are about two thirds used, so the rule stands, and the workload is measured at the chosen bank count.
     - testbench run workload at the chosen BANKS

The review found sound the macro area, the outline at 63% utilization, the
macro power, the input pin counts behind the skew groups, the periods and
uncertainties, the state loop budget, the packing arithmetic, the log's
acknowledgment window, the dirty queue capacity, the RX FIFO depth at
100 ppm, the three-cycle release, the log's hold cost at the fast corner and
the pin counts on each edge.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a core reset the start record was damaged. Every NAK was dropped until the start record was acknowledged, so replication hung.
     - high
     - NAKs of the current epoch are taken from the first record on, and a record is resent after 4,096 cycles without progress.
     - tests/cases protocol_damaged_start_record and protocol_lost_last_ack; testbench run core_reset; message model (no_timeout)
   * - S2
     - After two core resets the acknowledgment of an earlier start record, still on the link, released descriptors early.
     - high
     - An 8-bit epoch that no reset clears, advanced at every core reset, carried in every record and echoed in every acknowledgment. A mismatch is dropped.
     - tests/cases protocol_stale_start_ack; testbench run core_reset; message model (plan_start_gate)
   * - S3
     - ACK and NAK flits had no error check, so one bit error could retire records and release descriptors wrongly.
     - high
     - CRC-32 on every acknowledgment flit, with the resend timeout for a dropped one.
     - tests/cases protocol_damaged_ack; testbench runs core_reset and replay; message model (no_ack_crc)
   * - S4
     - Lookups every cycle kept the write-back buffer from draining, leaving no entry for the streamer's write-back.
     - high
     - A drain wins over host writes, retires and lookups while no more than the reserved entry is free.
     - testbench run hotline (lookups every cycle to one bank); pipeline model (no_drain_priority)
   * - S5
     - A line with an uncorrectable ECC error was replicated as good data.
     - high
     - The record is sent in sequence with its uncorrectable bit set, the mirror keeps its older copy and acknowledges it, UE_LINE reports the line, and its descriptors are released as usual.
     - testbench run ecc
   * - S6
     - The register ring had no ready signals, so a node could not hold back a word.
     - medium
     - ring_in_ready and ring_out_ready.
     - testbench run ring

Release 2.0
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The signed-off function of release 1.1 existed only as a patch beside release 1.0's RTL and testbench.
     - medium
     - Release 1.1's change is folded into the RTL, and the testbench is release 1.1's.
     - every testbench run on the RTL and both netlists; sign-off bench and gatesim
   * - T2
     - With no spare cells, release 1.1's one-term fix needed 26 new cells, 192 resized and 19 moved ones.
     - medium
     - 111 spare islands of 13 cells each (1.07% of the cell area), every cell within 30 um of a spare of each kind, spare flops in the scan chains with only D tied.
     - make check-spares and its bad case; make scan-flush; sign-off equiv and lvs
   * - T3
     - A descriptor lookup had no bound on its wait. Behind clean writes and urgent retires of one bank it waited 45 cycles in release 1.1's core_reset run, and every later descriptor waited behind it.
     - high
     - Lookups gain a claim over retires after 16 cycles and over clean writes and urgent retires after 28 (the first claim). The wait from the desc_in handshake to the lookup is at most 34 cycles.
     - testbench run ring with the lookup run (FIGURE lookup_wait_max), which fails on release 1.1's RTL (make lookup-release); bank pipeline model
   * - T4
     - desc_out_ready closed by 8.2 ps at func/SS through about nine levels into the output count and the reserved count.
     - medium
     - Two output registers filled and read in turn, and the release counted into reserved one cycle later, so the port reaches four flip-flops through at most four levels.
     - sign-off slack at func/SS on the paths from desc_out_ready (at least 50 ps)
   * - T5
     - The link pins ended 0.1 um inside the notch edges, and the abstract's access windows stood in for the edge.
     - low
     - The floorplan's own notch obstruction is flush with the edges with a window at each link pin, and the pins end on the edges.
     - make check-abstract against release 1.1's pin table; sign-off routing and drc
   * - T6
     - Two mutants of the release gate's scan survived, the release-window constant and the stale-slot guard.
     - medium
     - The release gate's wait-flag invariant (a tag whose wait flag is set lies within the release window) is proved by induction, which is the reason that no test at the ports can tell the two mutants apart.
     - make release-gate-proof and release-gate-proof-bad
   * - V1
     - A lookup that wins as soon as it has waited costs throughput. In the hotline run's busy-bank step, back-to-back lookups would push the record interval past the testbench's 5.05.
     - high
     - The first claim at 28 cycles, and after each lookup with the first claim no descriptor is taken for 255 cycles. At 28 cycles without that pause the hotline interval was 5.335.
     - testbench runs workload (0.882 host accesses per cycle) and hotline (5.010 cycles per record); bank pipeline model
   * - V2
     - The bound was to be stated at the bank, but the testbench times from the desc_in handshake, and lookups issue in order from a two-entry arrival buffer.
     - high
     - The bound is stated at the ports, from the handshake to the lookup, counting the arrival ahead, the covered host writes and the bank wait (34 cycles; 41 to desc_out_valid).
     - testbench run ring with the lookup run; release-bound check of the testbench
   * - V3
     - The release gate re-compared every waiting arrival with every host-queue write in every cycle, so a line rewritten every cycle or every second cycle kept its lookup from being offered.
     - high
     - At arrival the gate records which host-queue entries hold earlier writes to the line, follows them down the queue and waits only for those.
     - testbench run ring with the lookup run (lines written every cycle and every second cycle)
   * - V4
     - Spare flip-flops cannot be both tied off and in the scan chains.
     - high
     - Only D of a spare flop is tied. SI, SE, the clock and the chain output are the chain's, and the spare check exempts exactly those pins.
     - make check-spares and its bad case; make scan-flush
   * - V5
     - desc_out_ready also reached the reserved count behind desc_in_ready, so a rule on the output buffer alone would not be met.
     - medium
     - The release is counted into reserved one cycle after it leaves, so desc_in_ready may rise one cycle later after a release from a full queue.
     - sign-off slack from desc_out_ready at func/SS
   * - V6
     - A router limit at the notch pins may stay open only after three well-founded attempts at the cause.
     - medium
     - The cause was found in the second attempt: the floorplan's own notch obstruction, flush with the edges and kept out of the DEF.
     - make check-abstract; sign-off routing
   * - V7
     - A surviving mutant cannot be proved equal by a register-by-register equivalence proof, since it differs only through a sequential invariant.
     - medium
     - The invariant is proved on the release gate by k-induction with a property checker, and the mutants are listed with that proof.
     - make release-gate-proof; its log under build/tests

Release 3.0
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - No clock gate stood in the block. cce_clock_gate was instantiated nowhere and the units' test_enable inputs were unused, so all 18,730 registers clocked in every cycle and every load-enabled register held its value through a multiplexer on its setup path.
     - high
     - Every macro clock pin and 83 register groups are clocked through cce_clock_gate (plan, Clock gating).
     - make gate-activity, make clock-gate-race, make clock-gate-shift; sign-off power
   * - X2
     - The power was recorded only as a total, so nothing said where it went.
     - medium
     - runs/power.rst records every part of the power check, and scripts/power_table.py sums its instance table by kind, unit and register group.
     - power run 1 of runs/power.rst; sign-off power of layout 15
   * - X3
     - The layout tool's timer and the sign-off's differed by up to 10 ps on port hold in shift/FF and on some macro clock arrivals, and the ECO stage padded every port endpoint under 12 ps to cover it.
     - medium
     - The ECO stage extracts with the platform's via resistances, reads the parasitics before the constraints, picks each reference register once, and times a gate's inputs one at a time. It agrees with the sign-off within 0.6 ps on port hold, and pads under 2 ps.
     - runs/timer-trace.rst
   * - X4
     - The spare check did not check that the spares are fixed or that an island's inputs hang on its own tie cells.
     - medium
     - Both are checked, with a bad case for each fault.
     - make check-spares, make check-spares-case
   * - W1
     - A gated register with a synchronous reset stops resetting when its gate follows the load enable alone.
     - high
     - A gated group with a reset has its domain's reset in the gate's enable and takes its reset value on that edge.
     - four-state reset check; make register-reset; core_reset and link_reset runs from random starts
   * - W2
     - Gating flip-flops alone cannot save 10%, since 93 mW of the total is fixed and 109 mW is macro clock-pin power charged whatever the macro does.
     - high
     - Every macro clock pin is gated by its macro's select for that port, and the saving was predicted from the baseline before the RTL.
     - runs/gating-plan.csv; power by part in runs/power.rst
   * - W3
     - The floorplan stopped when the netlist's own width at 63% differed from the frozen width by more than 2%, which the smaller gated netlist trips.
     - high
     - The floorplan and the floorplan check stop only when a netlist needs more core than the frozen outline gives, and utilization is reported as it is.
     - floorplan stage on the gated netlist (60.6%); make check-floorplan
   * - W4
     - A gate below the leaf tree breaks the insertion budget, and a gate fed from far up the tree loses its enable's time.
     - high
     - A register gate stands on a gate tap fed from its quadrant tap's input and drives its own subtree, and every branch is balanced to the latest. Each enable's closure is planned.
     - clock-stage figures of runs/layout-15.rst; gate enable slack; sign-off gating checks
   * - W5
     - The tree's 60 ps skew bar is looser than the sign-off's bars at gated port registers (37.0 ps from the mean) and at clock pins (60 ps of slew at TT).
     - medium
     - The clock stage and make measure judge both bars with the gated sinks included, at SS, TT and FF.
     - make measure on layout 15; sign-off clocks

Release 3.1
-----------

The rows below are the findings of Design review of the architecture plan,
section Review of the release 3.1 plan, with the tests and runs that close
them (runs/eco-2.rst, runs/signoff-eco2.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The locked testbench fails every simplex release, since its descriptor monitor fails any descriptor that leaves before the serial that covers it is acknowledged, on the RTL and at gate level, and the sign-off bench already has its twelve runs.
     - high
     - The bench patch in eco/ adds a simplex phase to an existing short run of the directed bench top, started by a plusarg in a window where that run's own checks are idle. In the cycle in which the write takes effect the directed top marks the waiting descriptors as covered in the bench's expectation, so the locked monitor times their order and the five-cycle bound. The locked files are unchanged and the aging run is left alone. The seconds that the phase adds to the bench and the minutes that it adds to a gate-level run are reported.
     - the simplex phase in the cases run of the release 3.1 sign-off's bench and gatesim (sign-off run 1 of release 3.1: bench 19 of 19, gatesim 24 of 24), make simplex and make simplex-gates on both netlists (pass), make simplex-release on release 3.0's RTL (fails, as it must)
   * - X2
     - The plan edited rtl/ on main and turned the main sign-off configuration into release 3.1's, so a clean checkout would need the history to rebuild release 3.0, and CI would build a fresh release 3.1 layout that is never released.
     - high
     - rtl/, tb/ and the flow stay at release 3.0. The RTL and bench changes are patches in eco/ applied to copies under build/eco2, signoff/maglic_cce_eco2.toml with the same limits, a [frozen] table and its own goals signs off release 3.1, and make signoff signs off both configurations (plan, Simplex release ECO).
     - make signoff-3.1 SIGNOFF_ARGS=--release on a clean checkout of 5e8b0f0 (run 2 of runs/signoff-eco2.rst, SIGNOFF PASS with 30 checks), with release 3.0's layout rebuilt to its release sums; make signoff SIGNOFF_ARGS=--release on a clean checkout of main at 477aa14 signed off both, SIGNOFF PASS of maglic_cce (run 6 of runs/signoff-15.rst, 29 checks) and of maglic_cce_eco2 (run 3 of runs/signoff-eco2.rst, 30 checks)
   * - X3
     - The spare check never counts a flip-flop as used. A used spare flop's D, driven by a gate, fails its tie rule and the flop stays in the reach figures, so the check fails a correct ECO or, relaxed, passes an untied spare.
     - medium
     - A flop counts as used when its D has a driver other than a tie cell and its output reaches more than the next scan input. Used cells leave the reach figures, an untied spare still fails, and a bad case with a used flop is added.
     - make check-spares on the ECO layout (17 passed, 10 spares in use counted, a flop among them) and make check-spares-case with the used-flop and half-used-flop cases (pass)
   * - X4
     - Nothing paired the spare flop with the RTL register in the project's equivalence proof, which pairs registers by name and stored polarity. The spare keeps its instance name, and the kit's scan flop has only an inverted output, which invites storing the complement.
     - medium
     - The patch stores the RTL value, with a spare inverter where the true value is needed, and the proof renames the spare flop to the RTL register in its copy of the layout netlist (plan, Simplex release ECO, Equivalence).
     - make eco-equiv (pass on the ECO layout) and make eco-equiv-bad (the proof fails on the complement patch, as it must), and the sign-off's equiv and rtl checks of release 3.1 (pass)
   * - X5
     - The ECO's start was not pinned to the released layout. Equal figures do not prove an equal layout, so a rebuild that differed would pass the frozen check against itself and the mask list would compare a GDS that was never released.
     - medium
     - make stops unless the rebuilt release 3.0 routed DEF and GDS have the sums in Maglic-CCE release 3.0, section Rebuilding, and the mask comparison reads that GDS.
     - the start check of the ECO build, which passed on a clean checkout whose rebuilt release 3.0 DEF and GDS had the release's sums, and make eco-masks, which reads that GDS

Release 4.0
-----------

Release 3.1 was driven at its ports against the requirements and the
interface specification, on BANKS = 2 and 4. The four faults below are the
design's, each reached with inputs that the documents allow and seen on
both bank counts. Release 4.0 mends them in the RTL and in a new layout
(layout 16).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - After a loss of lock that also restarts the mirror's link, the block resends from the first unacknowledged record in its epoch without the start bit. The mirror, which has forgotten its epoch, answers NAK 0 in that epoch, the block drops each NAK 0 as behind the acknowledged sequence, and the timeout resends the same records for ever. Every descriptor of a written line is held, and under traffic the log fills and the streamer stops.
     - high
     - Once the start of an epoch is acknowledged, a NAK 0 of the current epoch begins a new epoch without a core reset. The first unacknowledged record is resent as the new epoch's start record with the new resume bit, which makes the mirror keep its copies, and the send path writes the current epoch, start and resume bits and CRC into every record as it leaves (interface, Acknowledgments and Mirror).
     - the mirror_restart phase of the cases run and make mend-tests (fails on release 3.1's RTL with both bank counts, passes on release 4.0's); the message model's messages_restart run, whose faults include a restart of the mirror's link (Protocol models)
   * - Y2
     - After 256 core resets in which the mirror takes no start record, the 8-bit epoch equals the mirror's again. The start record is then a duplicate for the mirror, which answers ACK of its last sequence. With one write nothing is acknowledged again. With writes spread out, the block takes the mirror's ACK 2 for its own record 2 and lets descriptors of lines that the standby never received leave.
     - high
     - Before the start of an epoch is acknowledged, only the mirror's answer to the start record, an ACK of its sequence with the new start bit, is taken. A NAK 0 resends the start record, and any other answer of the current epoch begins a new epoch, so a repeated epoch is never taken for a fresh one. The mirror takes a start record whose sequence lies after its expected one as a new start, as one of another epoch, so a mirror that waits after a NAK in the repeated epoch cannot stop the start record, and the start bit is written only until the start is acknowledged.
     - the epoch_alias phase of the cases run and make mend-tests (both parts fail on release 3.1's RTL, pass on release 4.0's); the message model's messages_alias run, whose faults include the return of the block's epoch to the mirror's own with no start record taken (Protocol models)
   * - Y3
     - A descriptor of a clean line, taken while its bank is busy with clean writes, waits for its lookup. A host write of its line accepted after it reaches the bank's state port first and dirties the line, and the lookup returns that write's sequence, so the descriptor waits hundreds of cycles for a record that it does not cover, and with stream enable at 0 for as long as the stream is off.
     - medium
     - A clean write to the line of a descriptor whose lookup is not yet taken, accepted after that descriptor, waits at its bank until the lookup is taken. The line compares are registered for the next head of the host queue, so the wait stays off the host_ready path.
     - the lookup_order phase of the cases run and make mend-tests (fails on release 3.1's RTL, passes on release 4.0's, with and without stream enable)
   * - Y4
     - Reads alone were taken at 0.838 a cycle, because the host port had five read responses against a round trip of six cycles.
     - medium
     - The port holds six read responses (four waiting entries and two output registers).
     - the read_rate phase of the cases run and make mend-tests (600 reads in 600 cycles on release 4.0, 717 on release 3.1)

Release 4.1
-----------

Release 4.0 was driven at its ports against the requirements and the
interface specification, on BANKS = 2 and 4. One fault remained, in the
epoch rules that release 4.0 brought in. Release 4.1 mends it in the RTL
and in a new layout (layout 17).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - The forward link alone loses lock right after records 0 to 3 leave, so the block's link_tx side resets and the mirror's link restarts, while the mirror's answers to the four records are still on the return link. At the end of the link_tx reset the block resends record 0 as the start record in the same epoch. The mirror, without an epoch, takes that copy as a new start, clears its copy of every line and waits after a damaged copy of record 1, while the block takes the answers to the original records, retires them and releases a descriptor of line 884. Lines 884, 105 and 326 are lost on the standby, and replication stops. At the start of a resumed epoch the same case loses no line, but the mirror waits for record 21 while the block has acknowledged 23.
     - high
     - An epoch sends its start record at most once. Before the start ACK every answer of the current epoch but the start ACK, a NAK 0 included, begins a new epoch, and so do a timeout and the end of a link reset once the start record has been read for sending. A start ACK then answers the only copy, and a late copy carries an epoch whose answers the block drops (interface, Epoch and Acknowledgments).
     - the start_copy and start_copy_resume phases of the cases run and make mend-tests (both fail on release 4.0's RTL with 2 and 4 banks, pass on release 4.1's); the message model's runs messages_restart and messages_lock, whose restarts of the mirror's link keep records and acknowledgments on the link and let the forward link lose lock alone, and its variant release_4_0_start_copy, which fails (Protocol models)

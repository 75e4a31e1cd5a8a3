Release 2.0: the directed lookup run and the release gate's wait flags
======================================================================

Release 2.0 bounds the wait of a descriptor lookup. Maglic-CCE interface,
section Descriptors, states the bound at the ports: a lookup is taken at most
34 cycles after the desc_in handshake, and a descriptor that needs no wait is
presented 7 cycles after its lookup. Release 1.1 has no bound. Its release
gate compares every waiting arrival with every write in the host queue in
every cycle, so a host that rewrites one line keeps that line's lookup, and
every lookup behind it, from being offered, and its banks let clean writes
and retires go ahead of a lookup without limit.

The lookup run
--------------

The locked testbench runs the one test that +test names and fails on any
other name, and the sign-off admits no bind and no more than the twelve runs
that the bench already has. The bench top is therefore a new module,
``maglic_cce_directed_tb``, which instantiates the locked testbench as
``bench`` and does nothing in a run without +lookup. The run entry
``+test=ring +lookup`` adds the lookup run ahead of the ring test. Power-up
makes six register accesses, and the ring test's first read then waits while
the new module holds ring_out_ready low, because the testbench waits for a
held ring response without limit. The lookup run drives its traffic through
the testbench's own tasks, so the testbench's scoreboard, release-order and
mirror checks cover it, and it lets the ring go when every descriptor has
left and the link has settled. A read that has waited 2,000 ring cycles fails
once ring_out_ready returns, so the run fails by itself after 1,800 ring
cycles. It takes about 5,300 ns (1,300 ring cycles).

The run has four steps:

#. line 301 written in every cycle (800 writes), with descriptors of bank 1
   two at a time, a clean line with line 301 or two clean lines;
#. line 303 written in every second cycle, with the same pairs;
#. 240 records of bank 0 held without acknowledgment, one cumulative ACK,
   whose retire walk stays urgent while half the log waits, and 120 writes
   to clean lines of bank 0 beside it. Once the walk has started, one
   descriptor alone in the gate covers the thirteenth of those writes, and an
   acknowledgment of the records up to that write's own lets it leave. Pairs
   of clean lines of bank 0 follow;
#. 300 writes to clean lines of both banks (600 to 899), then six reads while
   host_rsp_ready is held low, a write of line 900 behind them and a
   descriptor of line 900. The fifth read fills the response buffer, so the
   sixth read and the write wait in the host queue, and the descriptor waits
   for that write until host_rsp_ready returns.

A descriptor of a line that was never written needs no wait. Its lookup wait
is the cycle of its desc_out transfer less the cycle of its handshake less
7, and it must be at most 34. desc_out_ready is high throughout, and a pair
is sent only when the pair before it has left. A descriptor of a written
line may cover the writes taken up to its lookup, so it must leave within
5 + 12 cycles of the acknowledgment of the last write to its line taken by
handshake + 35, and it is never required before handshake + 41. A descriptor that needs
no wait must also leave within the release allowance of the locked
testbench, 32 + 5 + 12 cycles after its handshake. The run prints
``FIGURE lookup_wait_max``.

The covered write of step 3 is the last of four writes to clean lines of
bank 0 in the host queue when its descriptor arrives. Maglic-CCE plan,
section Descriptor lookups, bounds the last covered write's departure at 18
cycles after the handshake, because retires lose their lead while a
descriptor waits for a covered write. The departure is not seen at the ports,
but requests are offered in every cycle and the port takes one only when its
queue has room, so the fourth request taken after the covered write is taken
in the cycle after that write left. The run requires that cycle to be at most
handshake + 19 and prints ``FIGURE covered_write_wait_max``.

In step 4 every record of the 300 writes must arrive within 1,800 cycles
while the read is held, with the link acknowledging promptly. The log holds
256 records and an entry is free once its record is acknowledged and the walk
has read it (Maglic-CCE interface, section Records and sequence numbers), so
the log fills only if the walk stops.

The measure was checked once against the gate's own lookup handshake, in a
scratch build with a probe that was not kept: on release 1.1's RTL the
measured waits equal the cycles from handshake to lookup (2 at an idle bank,
906 and 908 behind the retire walk), and the lookup is presented 7 cycles
later.

Results
-------

Release 2.0's RTL is r2-rtl at 9f25610, with rtl/cce_bank.sv,
rtl/cce_release_gate.sv and rtl/maglic_cce.sv taken by ``git show`` into a
copy. The sign-off runs are ``--only design,bench,coverage`` on each RTL, and
the simulator runs start the design from a random two-state state (seed 1).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 RTL (e7998db)
     - Release 2.0 RTL (9f25610)
   * - run test=ring,lookup, Verilator and the simulator
     - fails, 4 errors
     - passes
   * - FIGURE lookup_wait_max
     - 908
     - 29
   * - descriptors of clean lines measured, of written lines released
     - 10, 2
     - 102, 32
   * - the other eleven runs, Verilator
     - pass
     - pass
   * - the other eleven runs, the simulator
     - pass, except core_reset
     - pass
   * - sign-off design, bench, coverage
     - 14 of 14, 18 of 19, not judged
     - 14 of 14, 19 of 19, 100% of lines and branches
   * - bank_cycles_per_line (hotline)
     - 4.987
     - 5.01 (Verilator), 5.005 (simulator)

The first failing line on release 1.1's RTL, the same in both simulators, is
the one that ``make lookup-release`` expects::

   BENCH FAIL lookup at 402.570 ns: descriptor 00000000092d of written line 301
   not released 92 cycles after it was taken and 18 after write 32 was
   acknowledged

The lookup of that descriptor is offered only when the 800 writes to line 301
have left the host queue. Behind the urgent retire walk, clean lines of bank
0 waited 906 and 908 cycles for their lookups.

core_reset
----------

Release 1.1's core_reset run failed the locked testbench's own allowance in
the simulator (a lookup behind a stream of clean writes). On release 2.0's
RTL it passes in both simulators.

.. list-table::
   :header-rows: 1

   * - core_reset
     - Release 1.1 RTL
     - Release 2.0 RTL
   * - Verilator
     - passes, worst bounded release 11 cycles
     - passes, worst 11 cycles
   * - simulator, seed 1
     - fails: descriptor 0000000c1c3a not released 17 cycles after its
       acknowledgment was sent
     - passes, worst 11 cycles
   * - simulator, seeds 2 to 7
     - not run
     - pass

Surviving mutants of the release gate
-------------------------------------

The mutant run on release 1.1's RTL (29 of 30 and 19 of 20 caught) leaves two
survivors, both in the release gate:

* 31: bit 6 of the window constant inverted (15'h4040) in the head's release
  compare;
* 95: ``write_pointer == read_address`` stuck at 1 in ``scan_stale``, so the
  scan drops its result after any write instead of after a write to the
  scanned slot.

Both differ from the design only where a wait flag is set on a tag outside
the release window. No sequence at the ports reaches that, because the scan
clears a flag within one round of its tag being reached, long before the
tag could age 16,384 records, so the survivors get a proof instead of a test.

tests/release_gate holds the proof: a harness around the release gate, the
project's own model of the register file (the kit's is not used), and the job
file. For any slot, chosen freely and held, it proves by k-induction (depth
8) that a stored descriptor whose wait flag is set has a tag that the scan or
the read reaches within one round, that the tag lies at most
SLOT_AGE = 2,568 sequences behind or at most LAG = 1,536 ahead of the
acknowledged sequence, and that a waiting head entry read from that slot lies
less than 2^13 behind or at most LAG ahead. The head's release compare then
gives the same answer for any window constant from 2^13 to 2^15 - LAG, which
covers mutant 31. The environment is assumed as follows:

* the next sequence to be given out advances by at most one a cycle;
* the acknowledged sequence never goes back and stays within LAG of the next
  sequence (at most 1,024 dirty lines and 256 log entries wait);
* a lookup answered with a wait carries a tag at most 2,048 behind the next
  sequence (LAG and 256 acknowledged entries not yet retired);
* the banks answer only lookups that were issued, one a cycle;
* one core reset at the start, since a reset clears every pointer, count and
  flag.

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
     - Time
   * - release 2.0's gate (``make release-gate-proof``)
     - PASS, base case and induction
     - 26 s
   * - release 1.1's gate (``make release-gate-proof-1.1``)
     - PASS
     - 49 s
   * - a copy that stores tag bits 15:1 (``make release-gate-proof-bad``)
     - FAIL in the base case at step 6, from reset
     - 3 s
   * - a copy whose scan never clears a flag
     - FAIL in the induction step
     - 21 s
   * - mutant 95 applied to release 2.0's gate
     - FAIL in the induction step
     - 18 s
   * - mutant 31 applied to release 2.0's gate
     - PASS
     - 70 s

From ``make release-gate-proof`` on release 2.0's gate::

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   DONE (PASS, rc=0)

Mutant 31 is covered by this proof. Mutant 95 is not: its scan may skip a
slot for more than one round, which breaks the one-round bound, and the proof
fails on it. A second proof in tests/release_gate therefore states the
invariant itself, that a set wait flag of a stored descriptor lies inside the
release window, with records made at most one in five cycles. A scan of the
slot is lost only to a lookup answer in the cycle of the scan, each answer
adds one descriptor behind the slot, and at most 255 fit behind it, so the
flag is cleared or read within 255 rounds of 256 scans and 255 reads. The
proof carries that count as a sum that never grows: five times the records
made since the tag, with the cycles until the next record may come, which
grows by at most one a cycle, and the scans, reads and lost rounds still
open, which fall by at least one a cycle. It bounds
the age of a set flag to 14,000 sequences, inside the window of 16,384. The
mutant's flags are a superset of the design's, and each extra one belongs to
a tag that was already reached and stays inside the window, so the head's
release compare decides as in the design.

.. list-table::
   :header-rows: 1

   * - Window proof (``make release-gate-window-proof``)
     - Result
     - Time
   * - release 2.0's gate
     - PASS
     - 580 s
   * - mutant 95 applied to release 2.0's gate
       (``make release-gate-window-proof-stale``)
     - PASS
     - 521 s
   * - the copy that stores tag bits 15:1
     - FAIL in the base case at step 6, from reset
     - 2 s

Both survivors are thus covered by proofs under the environment listed
above, with the record rate added for the window proof. The environment
itself is not proved from the rest of the block. A cross-check of the first
proof with z3 instead of yices passed the base case and had not finished the
induction step after 9 minutes, when it was stopped.

The mutant run of release 2.0's RTL with this bench catches 28 of 30 and 19
of 20. The stale-scan mutant survives again (96), and two mutants of the new
lookup arbitration survive: bank 0's ``lookup_aged`` stuck at 1 (8), which
lets a lookup go ahead of a retire that is not urgent at once instead of
after 16 cycles, and the first term of ``write_wait`` stuck at 0 (25), which
keeps urgent retires ahead of a covered clean write of the head arrival.
Mutant 8 changes only the order of a lookup and a retire that is not urgent,
which the interface leaves open. Mutant 25 can hold a lookup that waits for a
covered clean write beyond the bound during an urgent retire walk, but that
descriptor then waits for the acknowledgment of the same write, and the
lookup run times such a descriptor only against its acknowledgment, because
its lookup is not seen at the ports. A trial step with a descriptor of a
clean write taken during the urgent walk and reads of bank 1 behind that
write found the write held for a few cycles at most even on release 1.1's
RTL, because the walk offers a retire to the bank in about one cycle of
three, so the step was dropped. At that point no test was known for either
mutant.

Tests for mutants 8 and 25
--------------------------

The mutant run of release 2.0's RTL (b902052) names both survivors exactly::

   survivor 8 (all): rtl/maglic_cce.sv:240: u_release_gate.lookup_aged stuck
   at 1 in 'lookup_aged && lookup_line[BANK_BITS-1:0] == b', in the logic of
   g_bank[0].u_bank.lookup_aged
   survivor 25 (all): rtl/cce_release_gate.sv:230: 'hold_now[0] != '0' stuck
   at 0, in the logic of u_release_gate.write_wait

Mutant 8 does more than reorder a lookup and a retire. Bank 0's lookup_aged
is then set whenever the line in the head arrival register is in bank 0, and
that register keeps the last descriptor's line after its lookup. Bank 0 then
takes no retire at all while retire_first is low, that is while fewer than
128 log entries are claimed or a descriptor waits for a covered write. After
the urgent walk of step 3 the walk stops at a retire of bank 0 with 127
entries claimed, all of them acknowledged. Each new record then lets one
retire go, so a log that keeps moving hides the loss. In step 4 the
descriptor of the held write keeps write_wait set, the walk stays stopped and
the log fills after 129 more records, while the design retires those entries
as retires that are not urgent.

Mutant 25 keeps urgent retires ahead of the head arrival's covered clean
writes. In step 3 the four clean writes of bank 0 then leave at the pace of
the walk, which offers bank 0 a retire in one cycle of three.

Each mutant was applied by hand to a copy of its file in the build folder,
and the same copies are made and run by ``make lookup-mutants``, which CI
runs. The first failing lines, the same in Verilator and in the simulator::

   mutant 8:  BENCH FAIL lookup at 5594.877 ns: records of the writes ahead of
              a held read: only 1149 of 1180 records arrived
   mutant 25: BENCH FAIL lookup at 3492.771 ns: covered write of line 540 left
              the host queue 30 cycles after the descriptor was taken, bound 18

.. list-table::
   :header-rows: 1

   * - Run test=ring,lookup
     - Release 2.0 RTL
     - Mutant 8
     - Mutant 25
   * - Verilator
     - passes
     - fails
     - fails
   * - simulator, seed 1
     - passes (seeds 2 to 4 too)
     - fails
     - fails
   * - FIGURE covered_write_wait_max
     - 12
     - 12
     - 30
   * - records of step 4 within 1,800 cycles
     - 300
     - 269
     - 300
   * - FIGURE lookup_wait_max
     - 29
     - 29
     - 29

With this bench the sign-off runs ``--only design,bench,coverage`` and
``--only mutants`` on release 2.0's RTL pass. Every run passes, coverage
stays at 100% of lines and branches, and the mutant check catches 30 of 30
and 19 of 20 (28 and 19 before), with the same failing lines for 8 and 25 as
above. The stale-scan mutant 96 still survives, as described above. Only the
lookup run's figures move: it measures 100 descriptors of clean lines instead
of 102, because the pairs of step 3 start after the covered write, and
releases 34 of written lines instead of 32. The new figure
``bench_covered_write_wait_max`` is 12, and ``bench_lookup_wait_max`` stays
at 29.

Two weaknesses remain. The 18-cycle bound for covered writes is the plan's
term, not a statement of the interface, and Maglic-CCE interface, section
Host port, lists the reasons for which a clean write waits without the
urgent retires that hold it whenever no descriptor waits. The margins are
6 cycles below the bound on the design and 31 records short on mutant 8, and
the kill of mutant 8 needs the last descriptor before step 4 to name a line
of bank 0, which the pairs of step 3 and the descriptor of line 900 do.

Netlist and what was not run
----------------------------

Release 2.0's RTL was synthesized with the project's script on three
threads, and the lookup run passed on that netlist in the simulator from a
random two-state start, with FIGURE lookup_wait_max 29 as on the RTL. The
sign-off's gate-level check, the layout netlist and the whole sign-off were
not run. The new figure ``bench_lookup_wait_max`` is not yet in the sign-off
record of figures.

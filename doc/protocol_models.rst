Protocol models
===============

The replication protocol and the bank's state pipeline are checked with two
Murphi models (model/murphi), run by Rumur. ``make model`` builds and runs
both and fails if either finds an error. ``make model-variants`` runs the
broken variants listed below, each of which must fail. Neither runs in CI.
Outputs are placed in build/model.

Message model
-------------

messages.m holds the block (line state, dirty queue, replication log,
retire walk, transmit and resend pointers, release queue), the two link
directions as FIFOs, and a mirror peer. Host writes and descriptors arrive
at any time. The block builds records in queue order and sends them in frames
of two records, or of one record and a filler when the dirty queue is empty.
It takes ACK and NAK messages, resends go-back-N from the log on a NAK, on a
timeout and after a link reset, and releases descriptors by tag. Faults are
a damaged record, a damaged acknowledgment, a link_tx or link_rx reset that
empties its direction, and a core reset that clears the block and advances
the epoch while the flits on the wire survive. A frame enters the link whole.

The mirror checks every record and answers as follows. These rules are part
of what the block relies on, and the testbench's mirror must keep them.

.. list-table::
   :header-rows: 1

   * - Record at the mirror
     - Mirror action
   * - bad CRC
     - one NAK of its expected sequence in its own epoch, until a record is taken in order
   * - start bit, epoch other than its own (or no epoch yet)
     - takes the epoch, applies the record, expects the next sequence, sends ACK
   * - no start bit, epoch other than its own
     - discards it, sends one NAK 0 in the record's epoch
   * - own epoch, expected sequence
     - applies it, sends ACK
   * - own epoch, later sequence
     - discards it, sends one NAK of its expected sequence
   * - own epoch, earlier sequence (a start record included)
     - discards it, sends ACK of the last sequence taken

The model checks these properties:

* An acknowledgment is taken only for records that the mirror holds.
* A descriptor leaves only after every write to its line that was accepted
  before it has been acknowledged.
* Once the newest data of a line has been acknowledged, the mirror holds it.
* No record is sent from a freed log entry, the streamer pops only dirty
  lines, and the sequence of every record is the one its line took.
* An acknowledgment of the current epoch with a correct CRC is never ahead
  of the last record sent, except a NAK of the next sequence.
* Once faults, resets and traffic stop, replication completes: every record
  is acknowledged and walked and every descriptor has left. A state in which
  nothing can happen short of that is reported as a deadlock, and a second
  timeout without progress is an error, since the timeout is then longer
  than any send and round trip.

Pipeline model
--------------

bank_pipeline.m is one bank, cycle by cycle, and follows the bank's RTL. In
R the arbiter picks the state port's user, the address is compared with the
request in M and with the write-back buffer, and a request that writes back
is given its entry: the entry of its line, or a free one. In M the select
takes the state from that entry or from the macro's read data, and the merge
result is written into the entry at the end of the cycle. The dirty
flip-flops decide whether a host write needs the state port. The arbiter
order is the stream read, a drain while no more than the reserved entry is
free, a lookup with the first claim, the host write, a retire and a lookup,
and a drain in any cycle that leaves the state port free. The used count behind both thresholds includes
the entry that the write-back in M will take. A drain takes the oldest entry
that M is not writing. The bank takes the lowest-numbered one instead, which
changes only the order in which lines reach the macro. Every state update is
also applied, in R order, to a reference array, and each result in M must
equal the reference's.

A lookup waits only for the host write that its descriptor covers, which is
the write waiting when the descriptor arrives. Whether an offered lookup has
the first claim, ahead of the host write and the retire, is chosen in every
cycle, so the model covers every age at which the design gives it. The
design's earlier claim ahead of retires alone is not modelled, because it
orders nothing that the first claim does not: a retire and a lookup meet at
the state port only in a cycle in which no clean write takes it. The claim
is offered only in cycles in which a clean write or a retire is waiting,
since it changes nothing in the others.

The properties are that every merge result and every lookup equal the
reference, the line state outside the pipeline equals the reference, a write
that the dirty flip-flop treats as a write to a dirty line finds the line
dirty, a lookup never issues ahead of a write that its descriptor covers, the
streamer issues in every cycle that it asks, every write-back finds an entry
when it leaves R, and a bank with pending work issues a request or a drain
within four cycles once new requests stop. The bound of the lookup is
checked as an invariant on a count of cycles in a row: an offered lookup
waits at most three cycles in a row while it has the first claim or while
only the streamer's read and the drain hold the state port. With the
threshold of the three-entry buffer and one entry kept for the streamer,
those are one streamer read and two drains, as in the eight-entry buffer of
the design.

Lookups in every cycle keep the state port busy, so without the drain
priority the buffer stops draining once it is nearly full (Design review,
Second review, S4). The model shows this at four lines and three entries,
the smallest size at which it can happen. Two entries hold write-backs, the
streamer's write-back takes the reserved entry, lookups take the state port
in each of the next four cycles, and the streamer's next read finds no free
entry (no_drain_priority). With two entries a write to a clean line needs an
empty buffer, so the dirty queue never gets ahead of the streamer, and with
three lines every write-back finds the entry of its own line or a free one.
Runs with the drain priority removed at three lines and three entries, and at
five lines and two entries, find no error. The starvation shows as a write-back
without an entry, so no bounded wait is needed to catch it. A bound on the age
of the oldest entry would not hold in the design, because an entry stays in a
buffer below the threshold for as long as lookups take every cycle.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Model
     - Parameter
     - Value
     - Reason
   * - messages
     - lines
     - 2
     - two lines make the dirty queue, the log and the version compare collide
   * - messages
     - log entries
     - 2
     - the log wraps after two records; four did not finish in five minutes
   * - messages
     - sequence range
     - 10
     - the log (2) and the dirty queue (2) put the newest tag at most 4 ahead of the acknowledged sequence, below half the range
   * - messages
     - epochs
     - 3
     - at most two core resets, so three epochs are live and all differ
   * - messages
     - link
     - 2 records, 1 acknowledgment
     - one frame on the way out and one message back, enough for stale messages to outlive two core resets
   * - messages
     - descriptors
     - 1
     - descriptors leave in order, so a second one only waits behind the first
   * - messages
     - resets
     - 2 core, 1 link
     - the stale-acknowledgment cases need two epochs behind the current one
   * - pipeline
     - lines
     - 4
     - a full buffer of three lines and a fourth for the streamer's next read
   * - pipeline
     - buffer
     - 3, one kept for the streamer
     - the threshold structure of the eight-entry buffer, and the smallest at which lookups can starve the drain
   * - pipeline
     - version range
     - 2
     - with one record kept for retiring, a line advances at most once while its record waits
   * - pipeline
     - sequence range
     - 1 (not followed)
     - a range of 2 finds no error but takes 87,812,932 states and 422 s, past the time limit
   * - pipeline
     - records kept for retiring
     - 1
     - later records of the bank are not retired in the model
   * - pipeline
     - streamer period
     - 5 cycles
     - as specified
   * - pipeline
     - lookup claim
     - chosen in every cycle
     - a claim stored from the cycle in which it is gained took 61,882,733 to 94,283,681 states and 464 to 630 s, past the time limit

Sequence numbers in the message model are held relative to the acknowledged
sequence, which is always the last value of the range. Every comparison that
the protocol makes is a difference, and two epochs are never compared by
sequence, so the shift changes no outcome and removes the range from the
state count. The version compare of the retire walk is modelled as a flag
that a new version clears, which assumes the 12-bit version never wraps while
a record is in the log. With 256 log entries a line can advance at most 257
times in that time, well inside 4,096.

What the models leave out
-------------------------

* Flits, frame alignment and the crossing FIFOs (a frame is atomic on the link).
* Records of uncorrectable lines, the ECC path and the data itself (data is
  tracked as "newest or not").
* Tag ageing beyond half the sequence range (the wait-flag scan is modelled
  as clearing at every acknowledgment).
* CONTROL stream enable, the register ring and every counter.
* More than one bank, the shared sequence counter and the order of pushes
  into the dirty queue from different banks.
* Host reads, the data macros' port and the one-cycle wait of a host access
  behind the streamer.
* A log of four entries, an eight-entry write-back buffer and more than one
  record retired per bank.
* The urgency of retires once half the log waits (retire_first), the claim
  of a lookup ahead of retires alone, and the host port's queue of four
  requests. The wait of the covered writes in that queue and the age of a
  descriptor are derived in the plan, not modelled.
* Sequence numbers in the pipeline model. A clean write sets a line's
  sequence number and advances its version in the same update, and both pass
  through the same select and merge, so a stale or lost state still shows in
  the version, dirty and in_flight bits. A state that is stale by two clean
  writes of the line has the right version, and is caught only where its
  dirty or in_flight bit differs.
* The need for the reserved entry and for the retire threshold. While the
  drain priority holds, a nearly full buffer keeps host writes and retires off
  the state port anyway, so the variants that clear RESERVE_FOR_STREAMER or
  RETIRE_KEEPS_RESERVE explore exactly the normal model's states. These rules
  rest on the testbench runs workload and hotline.

Rules that the specification must hold
--------------------------------------

These rules came out of the models. Each counterexample named is a broken
variant of ``make model-variants``.

#. An acknowledgment that passes the resend position moves it to the first
   unacknowledged record, so a resend never reads a freed log entry
   (send_behind_ack).
#. A log entry is free only after the retire walk has read its header
   (entry_freed_on_ack).
#. The walk clears in_flight only where the line's version equals the
   record's (no_version_check).
#. The upper bound of the acknowledgment window is the highest sequence sent
   in the epoch, not the resend position.
#. A NAK of the sequence after the last one sent is legal (the mirror NAKs a
   damaged duplicate when it already holds every record). It is dropped and
   counted, and the timeout covers a lost acknowledgment.
#. A lookup can find a line in flight whose record is already acknowledged,
   because the walk has not reached it. Its tag is then at or behind the
   acknowledged sequence, and its wait flag must be cleared at the next
   acknowledgment or scan, not only when the acknowledged sequence moves past
   it (no_wait_scan).
#. The resend timeout is required even with epoch-checked NAKs. A NAK of a
   damaged start record carries the mirror's old epoch and is dropped, and a
   lost ACK of the last record is followed by nothing (no_timeout).
#. The timeout must be longer than the time to send every outstanding record
   and receive the acknowledgment of the last one.
#. An acknowledgment flit with a bad CRC is dropped before any field is read
   (no_ack_crc), and so is one of another epoch (plan_start_gate).
#. A frame of one record closes when the dirty queue is empty. When the log is
   full the lone record waits for a partner, which is safe because the earlier
   records' acknowledgments or the timeout free the log.
#. The mirror takes a start record as a new start only when its epoch differs
   from the mirror's own. Taken again in its own epoch, a resent start record
   rolls the mirror back after the block has counted later records as
   acknowledged (mirror_restarts_on_start).
#. In the bank, the address compare in R matches only requests that write
   back, since a lookup writes no buffer entry (compare_lookups_too).
#. A request to a line whose newest state is in M or in the buffer takes the
   state from the line's buffer entry, not from the macro (no_bypass).
#. The streamer clears a line's dirty flip-flop in R, in the cycle of its
   read, so a host write in the next cycle finds the line clean
   (dirty_cleared_in_m).
#. A lookup waits while a host write to its line, accepted before its
   descriptor, has not left R, even when that write is held by another bank
   (lookup_passes_write).
#. While no more than the reserved entry is free, a drain goes ahead of host
   writes, retires and lookups, so lookups in every cycle cannot keep the
   buffer full (no_drain_priority).
#. The thresholds count the entry that the write-back in M will take, because
   every write-back's entry is chosen in R (count_buffer_only).
#. Retires keep the reserved buffer entry free as host writes do. The model
   holds this rule but does not show that it is needed.
#. A drain never takes the entry that the write-back in M is writing.
#. A lookup that has the first claim goes ahead of clean writes and retires,
   so that only the streamer's read and the drain hold it, for three cycles
   at most (lookup_not_first).

Results
-------

Both models were run with Rumur 2025.02.02 (Debian package), four threads,
``--deadlock-detection stuck``, compiled with ``cc -std=c11 -O2 -mcx16``.
The pipeline model and its variants were last run on three threads. Times
are wall-clock times on a machine shared with other jobs. The state
count of a failing variant changes from run to run with the order in which
the four threads reach the error.

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Rules fired
     - Time
   * - messages
     - no error
     - 10,768,804
     - 64,595,446
     - 38 s
   * - bank_pipeline
     - no error
     - 39,259,889
     - 140,756,048
     - 299 s

.. list-table::
   :header-rows: 1

   * - Variant
     - Mechanism removed
     - Counterexample
     - Directed test
     - States
     - Time
   * - plan_start_gate
     - epoch check; every acknowledgment dropped until the start ACK with its start bit echoed
     - the ACK of the previous epoch's start record, still on the link, is taken after a core reset before the new start record reaches the mirror
     - protocol_stale_start_ack
     - 10,520
     - <1 s
   * - no_timeout
     - resend timeout
     - the ACK of the only record is damaged and nothing follows, so replication stops
     - protocol_lost_last_ack, protocol_damaged_start_record
     - 1,379
     - <1 s
   * - no_ack_crc
     - CRC on acknowledgments
     - a damaged ACK 0 reads as ACK 1 and is taken while the mirror holds only record 0
     - protocol_damaged_ack
     - 821
     - <1 s
   * - entry_freed_on_ack
     - walk before reuse
     - the streamer writes a new record into the entry that the walk has not read, the walk frees the new one, and it is later sent from the freed entry
     - protocol_log_entry_reuse
     - 1,666
     - <1 s
   * - no_version_check
     - version compare in the walk
     - ACK of the first record of a line clears in_flight while its second record is out, and a descriptor leaves at once
     - protocol_retire_version
     - 14,589
     - <1 s
   * - no_filler
     - frame closed by a filler
     - one write on an idle engine, its record is never sent
     - protocol_lone_record
     - 159
     - <1 s
   * - send_behind_ack
     - resend position follows acknowledgments
     - after a timeout an ACK passes the resend position and the next frame is read from a freed entry
     - protocol_ack_during_resend
     - 2,017
     - <1 s
   * - no_wait_scan
     - wait-flag clearing
     - a descriptor tagged with an already acknowledged record waits at the head while the acknowledged sequence moves more than half the range, and is never released
     - protocol_stale_tag_at_lookup
     - 7,023,835
     - 23 s
   * - mirror_restarts_on_start
     - mirror's epoch test on start records
     - a resent start record reaches the mirror after the block took ACK of a later record, and rolls the mirror's line back
     - protocol_duplicate_start
     - 4,233
     - <1 s
   * - lookup_passes_write
     - lookup waits for covered writes
     - a write held by another bank, then a descriptor for its line, and the lookup issues first
     - protocol_write_then_descriptor
     - 17
     - <1 s
   * - no_bypass
     - bypass select
     - a read of a line whose clean write still waits in the buffer takes the stale state from the macro
     - protocol_lookup_after_clean_write
     - 88
     - <1 s
   * - compare_lookups_too
     - compare only against write-backs
     - a write behind a lookup of its line selects a buffer entry that the lookup never wrote
     - protocol_request_behind_lookup
     - 266
     - <1 s
   * - dirty_cleared_in_m
     - dirty flip-flop cleared in R
     - a write in the cycle after the streamer's read finds the flip-flop still set and skips the state update, so its data misses the record
     - protocol_write_after_stream_read
     - 285
     - <1 s
   * - no_drain_priority
     - drain ahead of host writes, retires and lookups while no more than the reserved entry is free
     - two entries hold write-backs, the streamer's write-back takes the reserved one, lookups in the next four cycles keep the drain out, and the streamer's next read finds no free entry
     - testbench run hotline (writes and a lookup every cycle to one bank)
     - 2,129,507
     - 13 s
   * - count_buffer_only
     - the write-back in M counted in the thresholds
     - with one entry held and a clean write in M, a second clean write is taken, and the streamer's read in the next cycle finds no free entry
     - none
     - 10,335
     - <1 s
   * - lookup_not_first
     - first claim of a lookup ahead of clean writes and retires
     - a clean write passes the offered lookup, a write to the lookup's own line follows, and with their drains the lookup waits four cycles
     - testbench run core_reset (clean writes after a core reset, with descriptors)
     - 202
     - <1 s

Protocol models
===============

The replication protocol and the bank's state pipeline are checked with two
Murphi models (model/murphi), run by Rumur. ``make model`` runs the message
model four times, each with its own group of faults, and the pipeline model
once, and fails if any run finds an error. ``make model-variants`` runs the
broken variants listed below, each of which must fail. Neither runs in CI.
Outputs are placed in build/model.

Message model
-------------

messages.m holds the block (line state, dirty queue, replication log,
retire walk, transmit and resend pointers, epoch state, release queue), the
two link directions as FIFOs, and a mirror peer. Host writes and
descriptors arrive at any time. The block builds records in queue order and
sends them in frames of two records, or of one record and a filler when no
further record can start at once. The epoch, start bit and resume bit of a
record are set as it is sent. The block takes acknowledgments by the rules
of the interface specification (Acknowledgments), begins new epochs by them,
resends go-back-N from the log on a NAK, on a timeout, after a link reset
and when a new epoch begins, and releases descriptors by tag. The start
record of an epoch leaves at most once. A timeout or the end of a link reset
that comes after the start record was read for sending and before its start
ACK begins a new epoch instead of a resend.

Faults are a damaged record, a damaged acknowledgment, a link_tx reset, a
link_rx reset, a core reset that clears the block and advances the epoch
while the flits on the wire survive, a restart of the mirror's link, and the
return of the block's epoch to the mirror's own. A link_tx reset drops what
the block has not yet put on the link, which in the model is any number of
the newest records on it. A link_rx reset empties the return direction, and
it also stands for a loss of lock of the return direction alone. Every link
reset ends in a resend or a new epoch as above.

The mirror's link restarts in one of three ways, and in each the mirror
forgets its epoch and keeps its copies:

* The link keeps its lock, and every record and acknowledgment on it
  survives.
* The forward direction loses lock. The block's link_tx reset drops what it
  has not yet sent, and the return direction keeps its acknowledgments.
* Both directions lose lock, which ends both link resets of the block and
  empties the return direction.

In a loss of lock any number of the oldest records survive, because the
mirror's receiver can hold them through its restart.

The return of the epoch stands for the 256 core resets after which the 8-bit
epoch equals the mirror's again with no start record taken. It is one step
on an empty link, because those resets last far longer than a flight, and it
places the sequence that the mirror expects, and whether the mirror waits
after a NAK, anywhere against the block's new numbering. A frame enters the
link whole.

A timeout can fire at any time until faults stop. The timeouts that begin an
epoch before then are counted like faults, because each of them ages every
message on the link, and a message that lives through as many epochs as the
model holds would be read as one of the current epoch. The model checks that
no message does, so each run's epoch range is large enough for its faults.

The mirror checks every record and answers as follows. These rules are part
of what the block relies on.

.. list-table::
   :header-rows: 1

   * - Record at the mirror
     - Mirror action
   * - bad CRC, at a mirror with an epoch
     - one NAK of its expected sequence in its own epoch, then it ignores records until the expected one arrives, except a duplicate and a good start record that begins a new sequence
   * - bad CRC, at a mirror without an epoch
     - no answer
   * - start bit, and an epoch other than its own, no epoch, or a sequence after its expected one
     - clears its copy of every line unless the resume bit is set, takes the epoch, applies the record, expects the next sequence, sends ACK with the start bit
   * - no start bit, epoch other than its own (or no epoch)
     - discards it, sends NAK 0 in the record's epoch unless it waits after a NAK
   * - own epoch, expected sequence (a start record included)
     - applies it, sends ACK
   * - own epoch, later sequence, no start bit
     - discards it, sends one NAK of its expected sequence in its own epoch
   * - own epoch, earlier sequence (a start record included)
     - discards it, sends ACK of the last sequence taken, also while it waits after a NAK
   * - its link restarts (no record)
     - forgets its epoch and keeps its copies

The model checks these properties:

* An acknowledgment is taken only for records that the mirror has applied.
  A restart of the mirror's link does not undo what was applied.
* No acknowledgment of an earlier epoch is taken. An acknowledgment is taken
  only from a mirror whose sequence began at the start record of the block's
  current epoch, so neither a message left on the link nor the answer of a
  mirror that holds the same epoch value from before the core resets counts.
* The block sends the start record of an epoch at most once.
* A mirror never takes as a new start a record that the block has counted
  as acknowledged, whether it holds an epoch or not, so no copy of a start
  record rolls the mirror back.
* Once the newest data of a line has been acknowledged, the mirror holds it.
  Once anything has been acknowledged since the core reset, the mirror holds
  no line that the block has not written since then. After a failover at any
  time the mirror's copies therefore hold what the block acknowledged.
* A descriptor leaves only after every write to its line that was accepted
  before it has been acknowledged.
* No record is sent from a freed log entry, the streamer pops only dirty
  lines, and the sequence of every record is the one its line took.
* An acknowledgment of the current epoch with a correct CRC, once the start
  is acknowledged, is never ahead of the last record sent, except a NAK of
  the next sequence.
* Once faults, resets and traffic stop, replication completes: every record
  is acknowledged and walked and every descriptor has left. A state in which
  nothing can happen short of that is reported as a deadlock, and a third
  resend in a row without the acknowledged sequence moving is an error.
  Sending stops between resends, so every endless run without progress
  resends endlessly. The longest recovery on a calm link resends twice. No
  acknowledgment is lost on a calm link, so the mirror waits while the
  return direction is full. This check stands in for
  Rumur's liveness property, whose proof ran at about 15,000 states a second.

.. list-table::
   :header-rows: 1

   * - Run
     - Faults beyond damaged records and acknowledgments
     - Purpose
   * - messages
     - 2 core resets, 1 link reset, 1 timeout that begins an epoch
     - stale acknowledgments two epochs behind the current one
   * - messages_restart
     - 1 core reset, 1 link reset, 1 restart of the mirror's link of any kind
     - a mirror that forgets its epoch at any point of the protocol
   * - messages_lock
     - 1 restart of the mirror's link of any kind, 1 timeout that begins an epoch, 2
       acknowledgments on the return link
     - copies of the start record and answers that outlive a restart of the
       mirror's link
   * - messages_alias
     - 1 core reset, 1 link reset, 1 timeout that begins an epoch, 1 return
       of the epoch to the mirror's
     - a mirror that already holds the block's epoch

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
     - 2, symmetric
     - two lines make the dirty queue, the log and the version compare collide, and their symmetry halves the states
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
     - 6 in messages, 5 in messages_restart and messages_alias, 4 in messages_lock
     - the smallest range in which no message outlives the run's faults; with 5 in messages, a NAK that a mirror of an older epoch sends outlives a link reset, a timeout and two core resets
   * - messages
     - link
     - 2 records, 1 acknowledgment (2 in messages_lock)
     - one frame on the way out and one message back, enough for stale messages to outlive two core resets; messages_lock holds two so that the answers to two records can wait while a copy of the start record reaches the mirror
   * - messages
     - descriptors
     - 1
     - descriptors leave in order, so a second one only waits behind the first
   * - messages
     - core resets
     - 2 in messages, none in messages_lock, 1 in the other runs
     - with two, messages_restart took 35,392,994 states and 170 s before the restarts kept the link, too close to the time limit
   * - messages
     - timeouts that begin an epoch before faults stop
     - 1, none in messages_restart
     - with one, messages_restart takes 41,842,588 states and 206 s, too close to the time limit
   * - messages
     - link resets, mirror link restarts, returns of the epoch
     - 1 each, in the runs that have them; messages_lock has no link reset apart from those of its restart
     - the smallest number that shows each case; with a link reset, messages_lock took 45,660,752 states and 324 s on three threads
   * - messages
     - resends in a row without progress once faults stop
     - 2
     - a NAK sent before the mirror's link restarted resends once, and the mirror's NAK 0 of the resent record begins a new epoch (with 1, messages_lock fails this way)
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
sequence, which is always the last value of the range, and epochs relative
to the block's own, which is always 0. Every comparison that the protocol
makes is a difference or an equality, so the shifts change no outcome and
remove both ranges from the state count. A mirror's sequence is compared with
the block's across core resets only after the return of the epoch, which
places it freely. The version compare of the retire walk is modelled as a
flag that a new version clears, which assumes the 12-bit version never wraps
while a record is in the log. With 256 log entries a line can advance at
most 257 times in that time, well inside 4,096.

What the models leave out
-------------------------

* Flits, frame alignment and the crossing FIFOs (a frame is atomic on the link).
* Records of uncorrectable lines, the ECC path and the data itself (data is
  tracked as "newest or not").
* Tag ageing beyond half the sequence range (the wait-flag scan is modelled
  as clearing at every acknowledgment).
* CONTROL stream enable, the register ring and every counter.
* A link reset as two steps. The reset begins and ends in one step, so
  records that the block sends during the reset and the reset then drops
  are not modelled. They are the records that its end sends again.
* More than one timeout that begins an epoch before faults stop, more than
  one restart of the mirror's link in a run, and a loss of lock while the
  mirror holds no epoch. The form of the start record fault in an epoch
  begun with resume needs two restarts, and is covered by the Python
  reference model alone.
* A restart of the mirror's link together with a core reset and a link
  reset while two acknowledgments wait on the return link. messages_lock
  has neither reset, and the other runs hold one acknowledgment.
* A message that lives on the link through the whole epoch range. A run
  fails on one, so each range is large enough for the run's faults. At full
  size no message lives through 256 epochs, since each timeout is longer
  than a flight.
* The wrap of the 20-bit sequence. A NAK is NAK 0 when the mirror answers a
  record of an epoch that it does not hold, or when it asks for the first
  record after a core reset, so a NAK of an expected sequence that has
  wrapped to 0 is not modelled.
* The timing of the timeout, which can fire at any time until faults stop,
  and the timing of the core resets that bring the epoch round, which is one
  step.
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
   since the core reset, not the resend position.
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
#. A frame of one record closes when no further record can start at once
   (the dirty queue is empty, the log is full or stream enable is 0), so the
   record that fills the log leaves at once. Without the filler a lone record
   is never sent (no_filler).
#. The mirror takes a start record as a new start only when its epoch differs
   from the mirror's own, the mirror has no epoch, or its sequence lies after
   the one that the mirror expects. A start record of its own epoch at or
   before the expected sequence is taken in order or answered as a duplicate.
   Taken again as a new start in its own epoch, a copy of the start record
   resent before its start ACK arrived begins the mirror's sequence again
   after the block has counted the record as acknowledged
   (mirror_restarts_on_start). Since the block sends the start record only
   once, no run needs this rule, and the variant also restores release 4.0's
   resends of the start record.
#. The start record of an epoch leaves at most once. A timeout or the end of
   a link_tx or link_rx reset that comes after the start record was read for
   sending and before its start ACK begins a new epoch (the epoch advances
   by one, the start is not acknowledged, resume is unchanged and the first
   unacknowledged record is the new start record). Before the start record
   is read, such an event is a plain resend. A copy of the start record can
   otherwise reach a mirror whose link restarted after it took the original.
   The mirror, without an epoch, takes it as a new start behind records
   whose answers the block then takes (release_4_0_start_copy).
#. Until the start of an epoch is acknowledged, the block takes only an ACK
   with the start bit of the first unacknowledged sequence, and any other
   answer of the epoch, NAK 0 included, begins a new epoch. Answers checked
   against an epoch that is being replaced are dropped. Without this rule a
   mirror that holds the same epoch value from before the core resets goes
   on with its old sequence, and the block takes its ACKs while the mirror
   keeps lines that the block has cleared or lacks the records acknowledged
   (release_3_1_epoch_alias).
#. Once the start is acknowledged, a NAK 0 of the current epoch begins a new
   epoch. Dropped as behind the acknowledged sequence, the NAK 0s of a mirror
   whose link restarted stop replication for good (release_3_1_link_restart).
#. The start record of a new epoch carries the resume bit once a start has
   been acknowledged since the core reset, so a mirror that lost its epoch
   keeps the lines the block counts as acknowledged (no_resume). It carries
   none while no start has been acknowledged since the core reset, so a
   mirror that held the epoch from before the core resets clears the lines
   that the block cleared (resume_after_core_reset).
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

Release 3.1 and 4.0 counterexamples
-----------------------------------

The variants release_3_1_link_restart and release_3_1_epoch_alias restore
the acknowledgment rules of release 3.1 (every acknowledgment in the window
taken from the start, and a NAK 0 dropped once anything is acknowledged).
The epoch alias variant also sends the start record again in its own
epoch, as release 3.1 did. The link restart variant keeps the start record
sent once, so that its trace shows the dropped NAK 0 and not the copy of the
start record below. Their shortest traces, in epoch E, are the following.

Mirror link restart (release_3_1_link_restart):

#. Host writes to lines 1 and 0. Records 0 and 1 are built and sent in one
   frame, record 0 with the start bit.
#. The mirror takes record 0 as the start of E and record 1. It sends ACK 0
   with the start bit, which the block takes, and its ACK 1 is lost on the
   full return link. The retire walk frees record 0.
#. The mirror's link restarts while the link keeps its lock, and the mirror
   forgets E.
#. Faults and traffic stop. The timeout resends record 1 alone without the
   start bit. The mirror, without an epoch, answers NAK 0 in E, and the
   block drops it as behind the acknowledged sequence.
#. Every timeout resends record 1, every NAK 0 is dropped, and the third
   resend without progress fails the run.

Epoch alias (release_3_1_epoch_alias):

#. A host write to line 1. Record 0 is sent alone with the start bit.
#. The mirror takes it as the start of E and sends ACK 0 with the start bit,
   which the block takes.
#. Core resets bring the block's epoch back to E with no record taken. The
   mirror still holds E and expects the sequence that the block's next record
   carries.
#. A host write to line 0. Record 0 is sent alone in E with the start bit.
#. The mirror, in its own epoch, applies it as the next record of its old
   sequence without clearing its copies and answers ACK 0 without the start
   bit.
#. The block takes that ACK, which comes from a mirror whose sequence did not
   begin at the block's start record. The mirror still holds line 1 from
   before the core resets, which the block has cleared.

The variant release_4_0_start_copy restores the resends of release 4.0, in
which the start record is sent again in its own epoch on a timeout, at the
end of a link reset and on a NAK 0 until its start ACK is taken. Its
shortest trace, from messages_lock in epoch E, is the following.

#. A host write to line 1. Record 0 is sent alone with the start bit.
#. The mirror takes it as the start of E and sends ACK 0 with the start
   bit, which waits on the return link.
#. The forward link loses lock. The mirror forgets E, and the end of the
   block's link_tx reset resends from record 0 in E.
#. Record 0 is sent again with the start bit, because its start ACK has not
   been taken.
#. The block takes the ACK 0 of the original and counts record 0 as
   acknowledged.
#. The mirror, without an epoch, takes the copy as the start of a new
   sequence, a record that the block has already counted as acknowledged.

With that property removed from the model, the shortest trace loses a line:

#. Host writes to lines 1 and 0. Records 0 and 1 are sent in one frame,
   record 0 with the start bit.
#. The mirror takes both and sends ACK 0 with the start bit and ACK 1, which
   wait on the return link.
#. The forward link loses lock. The mirror forgets E, and the end of the
   block's link_tx reset resends from record 0 in E.
#. Records 0 and 1 are sent again, record 0 with the start bit.
#. The block takes ACK 0 and ACK 1 of the originals.
#. The mirror takes the copy of record 0 as a new start without the resume
   bit and clears its copies. It no longer holds line 0, whose record 1 the
   block has acknowledged. If the copy of record 1 is then damaged, the
   mirror's NAK 1 is dropped as behind the acknowledged sequence, and
   replication stops.

With the start record sent once, the end of the link_tx reset begins epoch
E + 1. The answers of E are dropped, and the copy of record 0 is the start
record of E + 1, whose start ACK the block takes in place of the old ones.
In an epoch begun with resume the mirror keeps its copies, so no line is
lost, but once the copy of the next record is damaged the mirror waits for
it while the block has acknowledged later records. The tests of the Python
reference model show both forms on the rules of release 4.0 and on the new
rule.

Start record after a gap
------------------------

A mirror that takes a start record of its own epoch as a new start only when
the epoch differs would stop replication in this case, the shortest trace
of messages_alias on that rule, in epoch E:

#. A host write to line 1. Record 0 is sent alone, the mirror takes it as
   the start of E, and the block takes its start ACK.
#. Core resets bring the block's epoch back to E with no record taken. The
   mirror still holds E, expects a sequence that the block's sequence 0
   follows within half the range, and has already sent its NAK.
#. A host write to line 0. Record 0 is sent alone in E with the start bit.
#. The mirror finds a gap in its own epoch and ignores the record.
#. Faults and traffic stop. Every timeout resends record 0, the mirror
   ignores it, and the third resend without progress fails the run.

At full size this needs the mirror's expected sequence in E to lie between
2^19 + 1 and 2^20 - 1 and the mirror to be waiting after a NAK, or its one
NAK of the start record to be lost. The mirror therefore takes a start
record whose sequence lies after its expected one as a new start, as one of
another epoch. The block writes the start bit only until the start is
acknowledged, so no later record, not even the one that takes the start
sequence again after the numbering wraps, can be taken for a new start
after a gap.

Results
-------

Both models were run with Rumur 2025.02.02 (Debian package) and
``--deadlock-detection stuck``, compiled with ``cc -std=c11 -O2 -mcx16``.
The runs of ``make model`` use four threads. The message variants use one,
so that each gives its shortest trace, and the pipeline variants four.
no_wait_scan runs without core and link resets, because on one thread the
whole messages run passed the time limit at about 15.5 million states. Times
are wall-clock times on a machine shared with other jobs. The figures of a
run on several threads change from run to run with the order in which the
threads reach the states.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - messages
     - no error
     - 18,434,612
     - 103,056,143
     - 93 s
   * - messages_restart
     - no error
     - 19,341,908
     - 120,588,994
     - 101 s
   * - messages_lock
     - no error
     - 20,796,614
     - 119,330,676
     - 106 s
   * - messages_alias
     - no error
     - 28,713,388
     - 157,330,940
     - 142 s
   * - bank_pipeline
     - no error
     - 39,259,889
     - 140,756,048
     - 212 s

.. list-table::
   :header-rows: 1

   * - Variant
     - Run
     - Mechanism removed
     - Counterexample
     - Directed test
     - States
     - Time
   * - plan_start_gate
     - messages
     - epoch check, so acknowledgments are told apart by the start bit alone
     - after a timeout that begins a new epoch, the mirror takes the previous epoch's start record, still on the link, and the block takes its ACK with the start bit
     - protocol_stale_start_ack
     - 595
     - <1 s
   * - no_timeout
     - messages
     - resend timeout
     - the ACK of the only record is damaged and nothing follows, so replication stops
     - protocol_lost_last_ack, protocol_damaged_start_record
     - 1,355
     - <1 s
   * - no_ack_crc
     - messages
     - CRC on acknowledgments
     - the mirror's NAK 1 of a damaged record 1 is damaged into ACK 1 and taken while the mirror holds only record 0
     - protocol_damaged_ack
     - 120,378
     - 1 s
   * - entry_freed_on_ack
     - messages
     - walk before reuse
     - the streamer writes a new record into the entry that the walk has not read, the walk frees the new one, and it is later sent from the freed entry
     - protocol_log_entry_reuse
     - 34,140
     - 1 s
   * - no_version_check
     - messages
     - version compare in the walk
     - ACK of the first record of a line clears in_flight while its second record is out, and a descriptor leaves at once
     - protocol_retire_version
     - 19,734
     - <1 s
   * - no_filler
     - messages
     - frame closed by a filler
     - one write on an idle engine, its record is never sent
     - protocol_lone_record
     - 84
     - <1 s
   * - send_behind_ack
     - messages
     - resend position follows acknowledgments
     - after a timeout an ACK passes the resend position and the next frame is read from a freed entry
     - protocol_ack_during_resend
     - 128,690
     - 1 s
   * - no_wait_scan
     - messages without core and link resets
     - wait-flag clearing
     - a descriptor tagged with an already acknowledged record waits at the head while the acknowledged sequence moves more than half the range, and is never released
     - protocol_stale_tag_at_lookup
     - 1,509,894
     - 27 s
   * - mirror_restarts_on_start
     - messages
     - mirror's epoch test on start records, and the start record sent once
     - the start record, resent on a timeout, reaches the mirror after the block took its start ACK, and the mirror begins its sequence again
     - protocol_duplicate_start
     - 3,683
     - <1 s
   * - release_3_1_link_restart
     - messages_restart
     - new epoch with resume on a NAK 0 after the start ACK (release 3.1 drops it)
     - the mirror's link restarts after the start ACK, each NAK 0 of the resent record is dropped, and the timeouts resend it without progress (Release 3.1 and 4.0 counterexamples)
     - the mirror_restart phase of the testbench
     - 1,901,131
     - 29 s
   * - release_3_1_epoch_alias
     - messages_alias
     - start gate and the start record sent once (release 3.1 takes every acknowledgment in the window)
     - after the epoch comes back, the mirror applies record 0 as the next of its old sequence, and the block takes its ACK (Release 3.1 and 4.0 counterexamples)
     - the epoch_alias phase of the testbench
     - 45,029
     - <1 s
   * - no_resume
     - messages_restart
     - resume bit
     - after the mirror's link restarts, the NAK 0 of record 1 begins an epoch whose start record has no resume bit, and the mirror clears line 1, whose record 0 the block had acknowledged
     - none
     - 54,183
     - <1 s
   * - resume_after_core_reset
     - messages_alias
     - resume bit clear while no start has been acknowledged since the core reset
     - a link_tx reset after the start record has left begins an epoch whose start record carries the resume bit, and the mirror keeps its lines from before the core reset
     - none
     - 2,085
     - <1 s
   * - release_4_0_start_copy
     - messages_lock
     - start record sent once (release 4.0 sends it again in its own epoch until the start ACK)
     - after the forward link loses lock, the start record is resent in its own epoch, the block takes the original's start ACK, and the mirror, without an epoch, takes the copy as a new start (Release 3.1 and 4.0 counterexamples)
     - the start_copy and start_copy_resume phases of the testbench
     - 1,889
     - <1 s
   * - lookup_passes_write
     - bank_pipeline
     - lookup waits for covered writes
     - a write held by another bank, then a descriptor for its line, and the lookup issues first
     - protocol_write_then_descriptor
     - 17
     - <1 s
   * - no_bypass
     - bank_pipeline
     - bypass select
     - a read of a line whose clean write still waits in the buffer takes the stale state from the macro
     - protocol_lookup_after_clean_write
     - 54
     - <1 s
   * - compare_lookups_too
     - bank_pipeline
     - compare only against write-backs
     - a write behind a lookup of its line selects a buffer entry that the lookup never wrote
     - protocol_request_behind_lookup
     - 73
     - <1 s
   * - dirty_cleared_in_m
     - bank_pipeline
     - dirty flip-flop cleared in R
     - a write in the cycle after the streamer's read finds the flip-flop still set and skips the state update, so its data misses the record
     - protocol_write_after_stream_read
     - 198
     - <1 s
   * - no_drain_priority
     - bank_pipeline
     - drain ahead of host writes, retires and lookups while no more than the reserved entry is free
     - two entries hold write-backs, the streamer's write-back takes the reserved one, lookups in the next four cycles keep the drain out, and the streamer's next read finds no free entry
     - testbench run hotline (writes and a lookup every cycle to one bank)
     - 2,092,625
     - 9 s
   * - count_buffer_only
     - bank_pipeline
     - the write-back in M counted in the thresholds
     - with one entry held and a clean write in M, a second clean write is taken, and the streamer's read in the next cycle finds no free entry
     - none
     - 12,914
     - <1 s
   * - lookup_not_first
     - bank_pipeline
     - first claim of a lookup ahead of clean writes and retires
     - a clean write passes the offered lookup, a write to the lookup's own line follows, and with their drains the lookup waits four cycles
     - testbench run core_reset (clean writes after a core reset, with descriptors)
     - 346
     - <1 s

Maglic-CCE interface
====================

Maglic-CCE holds 1,024 connection-context lines of 64 bytes for the DPU's
transport engine and replicates every change to the standby DPU over the
mirror link. This document specifies what is seen at the ports and in the
registers, fully enough to verify the block from. Cycle counts are core_clk
cycles unless a clock is named.

Ports
-----

Every interface except the link is valid/ready. A transfer takes place in a
cycle in which valid and ready are both high at the rising clock edge. Once
valid is high it stays high, with its data unchanged, until the transfer. No
ready depends combinationally on an input of the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - core_clk, core_rst_n
     - in
     - 1
     - core_clk
     - main clock (740.7 ps) and its synchronous reset, active low
   * - host_req_valid, host_req_ready
     - in, out
     - 1
     - core_clk
     - host request handshake
   * - host_req_write
     - in
     - 1
     - core_clk
     - 1 for a line write, 0 for a line read
   * - host_req_line
     - in
     - 10
     - core_clk
     - line number
   * - host_req_wdata
     - in
     - 512
     - core_clk
     - write data, byte 0 in bits 7:0
   * - host_rsp_valid, host_rsp_ready
     - out, in
     - 1
     - core_clk
     - read response handshake
   * - host_rsp_rdata
     - out
     - 512
     - core_clk
     - read data
   * - host_rsp_error
     - out
     - 2
     - core_clk
     - bit 0 a corrected single-bit error, bit 1 an uncorrectable error
   * - desc_in_valid, desc_in_ready, desc_in_data
     - in, out, in
     - 1, 1, 48
     - core_clk
     - transmit descriptors from the transport engine
   * - desc_out_valid, desc_out_ready, desc_out_data
     - out, in, out
     - 1, 1, 48
     - core_clk
     - released descriptors toward the TX DMA
   * - link_tx_clk, link_tx_rst_n
     - in
     - 1
     - link_tx_clk
     - 781.25 MHz from the PCS and its synchronous reset
   * - link_tx_valid, link_tx_data
     - out
     - 1, 256
     - link_tx_clk
     - record flits toward the mirror
   * - link_rx_clk, link_rx_rst_n
     - in
     - 1
     - link_rx_clk
     - recovered clock (781.25 MHz, +/-100 ppm) and its synchronous reset
   * - link_rx_valid, link_rx_data
     - in
     - 1, 256
     - link_rx_clk
     - acknowledgment flits from the mirror
   * - ring_clk, ring_rst_n
     - in
     - 1
     - ring_clk
     - 250 MHz management ring clock and its synchronous reset
   * - ring_in_valid, ring_in_ready, ring_in_data
     - in, out, in
     - 1, 1, 32
     - ring_clk
     - ring words from the upstream node
   * - ring_out_valid, ring_out_ready, ring_out_data
     - out, in, out
     - 1, 1, 32
     - ring_clk
     - ring words toward the downstream node
   * - scan_clk, scan_mode, scan_en
     - in
     - 1
     - scan_clk
     - scan shift clock (200 MHz), test mode and shift enable
   * - scan_in, scan_out
     - in, out
     - 40
     - scan_clk
     - one input and one output for each scan chain

In functional use scan_mode and scan_en are held at 0. Each port is driven by
a buffer of drive strength 4 (BUFx4) and each output drives 4 fF, which
stands for the input pin of a neighbouring block's port buffer (about 1 fF)
and up to 50 um of wire at about 0.06 fF/um.

Lines and banks
---------------

A line is stored in bank ``line % BANKS`` at index ``line / BANKS``. With
BANKS of 4 each bank holds 256 lines. Each 64-bit word of a line (word ``w``
is bits ``64w+63:64w``) is protected by its own (72,64) SEC-DED code.

Every line has a state of 34 bits: version (12 bits), sequence (20 bits),
dirty and in_flight. After a core reset every line holds zero data, version
0 and sequence 0, and is clean and not in flight.

Host port
---------

Requests are taken in order, at most one per cycle. A write replaces the
whole line and gets no response. A read returns the whole line through the
response port, and responses leave in the order of their reads. With no
request ahead of it and host_rsp_ready high, a read is answered on
host_rsp_valid six cycles after its request is taken, or seven when it waits
one cycle behind a streamer read of its bank. A read always returns
the data of the last write to its line that was accepted before it, so a
read that follows a write to its line in the next cycle returns the new
data. host_req_ready is registered and can fall at any time. It falls while
the responses are held back by host_rsp_ready, and while the requests
already taken wait inside the block, for example one cycle when the next
request's bank is being read by the streamer.

A write to a line that is clean makes it dirty. Its version is advanced by
one (modulo 4,096), the line takes the next sequence number, and the line is
queued for the streamer. A write to a dirty line changes only the data, and
the record that is still to come carries it.

The streamer's read of a line goes ahead of a host write that reaches the
line's bank in the same cycle. The write then waits one cycle, and finds the
line clean. The record carries the data from before the write, and the write
dirties the line again under the next version and sequence number, so a
second record of the line follows with the new data. The retire of a line's
earlier record and a host write to that line can be served in either order,
because neither order changes what is seen at the ports.

Sustained throughput is one request per cycle. The port holds six read
responses, so reads are taken at one per cycle for as long as
host_rsp_ready stays high, apart from the one-cycle waits behind the
streamer. A run of writes to different clean lines of one bank is taken at
one every two cycles, because each such write reads and writes the line
state. Each record also takes its bank's state port for two cycles for the
streamer's read and two for its retire. A retire goes ahead of clean writes
while 128 or more log entries are in use (from the streamer's take of the
line until the walk frees the entry) and no descriptor waits for a write
that it covers, so a bank whose every write dirties a clean line takes a
write and makes a record every six cycles.

A write to a clean line also waits while its bank's write-back buffer holds
seven entries, and for one cycle when a descriptor lookup of its bank goes
ahead of it. A write to a clean line that was accepted after a descriptor of
the same line waits until that descriptor's lookup is taken, so that the
descriptor does not wait for that write's record (see Descriptors).

host_rsp_error is 0 for a clean read, bit 0 is set when at least one word
was corrected, and bit 1 when at least one word had an uncorrectable error.
A corrected word is returned corrected, and an uncorrectable word as stored.
Neither changes the stored line. Writes always store fresh check bits,
unless the error-injection register (ECC_INJECT) is armed.

Records and sequence numbers
----------------------------

The streamer takes queued lines in queue order, at most one every five
cycles, reads each line and its state, clears dirty and sets in_flight, and
builds a 640-bit record. Bits 511:0 are the line's data as read (corrected
where a single error was found), and bits 639:512 are the header.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Record bits
     - Field
   * - 19:0
     - 531:512
     - sequence
   * - 29:20
     - 541:532
     - line
   * - 41:30
     - 553:542
     - version
   * - 49:42
     - 561:554
     - epoch
   * - 50
     - 562
     - start, set on the start record of an epoch (see Epoch)
   * - 51
     - 563
     - uncorrectable, set when a word of the line had an uncorrectable error
   * - 52
     - 564
     - resume, set together with start when the epoch was begun to recover a
       mirror that lost its epoch, and telling the mirror to keep its copies
   * - 94:53
     - 606:565
     - zero
   * - 95
     - 607
     - frame end, set when this record is alone in its frame
   * - 127:96
     - 639:608
     - CRC-32

The sequence number of a record is the one that its line took when it turned
dirty, and records leave in sequence order with no gap. After a core reset
the sequence starts again at 0. Sequence numbers are compared modulo 2^20,
within half of that range. The epoch, the start and resume bits and the CRC
are written each time a record is sent, so a first send and every resend
carry the current epoch and a CRC of the bits as sent.

The CRC is CRC-32 with the polynomial 0x04C11DB7, a start value of
0xFFFFFFFF and a final inversion, computed over record bits 606:0 and then
a 0 in place of bit 607, taken one bit at a time from bit 0 upward, with no
reflection. In Python::

    def crc32(bits):
        crc = 0xFFFFFFFF
        for bit in bits:
            feedback = ((crc >> 31) & 1) ^ bit
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= 0x04C11DB7
        return crc ^ 0xFFFFFFFF

The frame-end bit is left out of the CRC, because it is decided as the
frame closes, after the CRC is written.

A record with the uncorrectable bit set carries its data as stored. The
mirror must acknowledge it in sequence and keep its earlier copy of the
line. The block reports the line in UE_LINE, and the line's descriptors are
released as usual once the record is acknowledged.

Epoch
-----

The epoch is an 8-bit register that no reset clears. It is advanced by one
within two cycles after core_rst_n rises, so every core reset starts a new
epoch, and by one whenever the block begins a new epoch without a core reset
(see Acknowledgments). Every record carries the epoch, and the mirror echoes
it in every acknowledgment. Its value after power-up is arbitrary. A
four-state simulation therefore sees it unknown until a value is deposited,
so simulations of the whole block start it from a random two-state value.

The start record of an epoch is the record at the epoch's first sequence,
which is sequence 0 after a core reset and the first unacknowledged sequence
for an epoch begun without a core reset. Each epoch sends its start record
with the start bit at most once. Any event that would send it again before
its start ACK begins a new epoch instead (see Acknowledgments), so the start
ACK of the current epoch always answers the only copy, and no copy can reach
the mirror after the start is acknowledged. No other record carries the
start bit, so a copy of the start record that is sent after its
acknowledgment has the bit clear. An epoch begun without a core reset clears
no line, and the sequence numbering goes on. STATUS bit 1 (start acknowledged) is cleared by
a core reset and whenever a new epoch begins, and set when the start ACK is
taken.

Frames and flits
----------------

Records travel in frames of two records in five flits, or of one record and
a filler in three flits. A frame is a vector ``{B, A}`` of 1,280 bits, or
``{FILLER, A}`` of 768 bits, and flit ``k`` carries frame bits
``256k+255:256k``. FILLER is 128 bits of the byte 0x5A. Record A of a
three-flit frame has its frame-end bit set.

A frame is closed after one record only when no further record is in the
streamer, CRC or log stage and none can start at once (the dirty queue is
empty, the log is full or CONTROL.stream_enable is 0), so the last record
is never held back. link_tx_valid stays high from the first to the last flit
of a frame. Frames can follow one another with no idle flit between them.
After every core reset and every start of a resend (see Acknowledgments) the
next frame follows at least one idle flit (link_tx_valid low), and the mirror
aligns on the first valid flit after an idle. When a resend starts, the
frame that is still being built is dropped, and the complete frames in the
TX FIFO, at most 16 flits, go ahead of the idle flit. A link_tx reset
empties the TX FIFO.

The first flit of a resend is on link_tx within the bounds below, where F
(at most 16) is the number of flits of complete frames that go ahead of the
idle flit. A resend that starts again is counted from its last start.

.. list-table::
   :header-rows: 1

   * - Counted from
     - Bound
   * - the cycle in which the NAK or the acknowledgment that begins a new
       epoch is registered, or the last cycle of a timeout
     - 33 core cycles and 6 + F link_tx_clk cycles
   * - the first rising edge of link_rx_clk at which link_rx_rst_n is
       sampled high
     - one link_rx_clk cycle, 37 core cycles and 6 + F link_tx_clk cycles
   * - the first rising edge of link_tx_clk at which link_tx_rst_n is
       sampled high
     - 44 core cycles and 14 link_tx_clk cycles

Acknowledgments
---------------

The mirror sends acknowledgment flits on link_rx. Only bits 95:0 are read.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - kind: 1 for ACK, 2 for NAK
   * - 4
     - start, set in the ACK that answers a start record which the mirror
       took as the start of a new sequence, and 0 in a NAK
   * - 7:5
     - zero
   * - 15:8
     - epoch, echoed from the records
   * - 35:16
     - sequence
   * - 63:36
     - zero
   * - 95:64
     - CRC-32 of bits 63:0, by the function above over bits 0 to 63

An acknowledgment is registered at most one link_rx_clk cycle and six core
cycles after the link_rx_clk edge that takes its flit.

ACK s says that every record up to and including s arrived intact and in
order. NAK s says that every record before s arrived and that s did not (a
bad CRC or a gap), so it also acknowledges s - 1.

An acknowledgment with a bad CRC, a kind other than ACK or NAK, or an epoch
other than the current one is dropped. Every other acknowledgment is handled
by whether the start of the current epoch is acknowledged (STATUS bit 1).
The first unacknowledged sequence is the acknowledged sequence plus one, and
a core reset sets the acknowledged sequence to 2^20 - 1.

.. list-table::
   :header-rows: 1

   * - Acknowledgment of the current epoch
     - Start not acknowledged
     - Start acknowledged
   * - ACK with the start bit, of the first unacknowledged sequence
     - taken, acknowledges that sequence and sets start acknowledged
     - as any other ACK
   * - NAK 0
     - begins a new epoch
     - begins a new epoch with resume
   * - any other ACK or NAK
     - begins a new epoch
     - taken when its sequence lies after the acknowledged sequence and no
       later than the highest sequence sent since the core reset, otherwise
       dropped

A NAK 0 comes from a mirror that does not hold the epoch. Before the start
ACK it comes from a mirror that missed the start record, and after it from
a mirror that lost its epoch when its link restarted. A new epoch, not a
resend within the epoch, answers the first case, so that the start record
is never sent twice in one epoch. Any other
acknowledgment before the start ACK shows that the mirror already held the
epoch (its 8 bits repeat after 256 core resets) or that the start ACK was
lost. Neither a resend nor a new epoch lowers the highest sequence sent, so
a NAK of the highest sequence sent plus one is dropped. ACK_DROPS counts the
dropped acknowledgments, and NAKS counts the NAKs taken and every NAK 0 that
begins a new epoch.

To begin a new epoch the block advances the epoch by one, clears start
acknowledged and starts a resend, whose first record becomes the new
epoch's start record. That record carries the resume bit when the start of
the replaced epoch was acknowledged or the replaced epoch carried resume
itself. It carries no resume bit when the replaced epoch began with a core
reset and its start was never acknowledged, so that the mirror clears its
copies as after a core reset. Acknowledgments already checked against the
replaced epoch are dropped.

A resend starts on a NAK that is taken, when a new epoch begins, on a
timeout, and at the end of a link_tx or link_rx reset. The block then
resends every record from the first unacknowledged one onward (go-back-N)
out of the replication log, in sequence order, and goes on with new
records. Any of these events during a resend starts the resend again from
the first unacknowledged record. A resend can overlap records that the
mirror acknowledges while it runs. An ACK taken during a resend moves the
resend to the first unacknowledged record, so a resend never reads a log
entry that has been freed, and the link can then show a forward step in
sequence without an idle flit.

While the start of the current epoch is not acknowledged, a timeout or the
end of a link_tx or link_rx reset begins a new epoch once the epoch's start
record has been read from the log for sending, and the resend that it starts
sends the start record again in the new epoch. Before that read the event
starts a plain resend. Such a new epoch keeps the start sequence and carries
resume when the replaced epoch did. An acknowledgment that would be
registered in the cycle after such an event is dropped, as is every one
already checked against the replaced epoch, so a start ACK of the replaced
epoch is never taken in the new one.

A timeout is 4,096 cycles in which records are outstanding, no
acknowledgment is taken and no resend starts. It is longer than sending all
256 records of a full log (819 ns) and a round trip. An acknowledgment taken
in the cycle in which the timeout would expire wins, and the count starts
again. An acknowledgment that begins a new epoch in that cycle starts a
single resend, which TIMEOUTS counts. A damaged start record is sent again
in a new epoch, through the timeout when the mirror has an epoch, because
the mirror's NAK of it carries another epoch and is dropped, and on the NAK 0
with which a mirror without an epoch answers the next record.

The replication log holds 256 records, at sequence modulo 256. A record's
entry is free once the acknowledged sequence has passed it and the retire
walk has read its header. The walk clears the line's in_flight bit where the
line's version still equals the record's. While the log is full the
streamer waits.

Mirror
------

The block relies on the mirror to follow these rules:

- records are taken in sequence order, and the epoch and sequence of every
  record are checked
- a good start record begins a new sequence at its sequence when its epoch
  differs from the mirror's own, when the mirror has no epoch, or when its
  sequence lies after the one that the mirror expects. The mirror first
  clears its copy of every line unless the record's resume
  bit is set, then takes the record and its epoch, and answers with an ACK
  of that sequence with the start bit set. After a core reset of the block
  the start records carry no resume bit until a start is acknowledged, so
  the mirror clears every line that the block cleared. The start record of
  an epoch begun to recover a mirror that lost its epoch carries the resume
  bit, and the mirror keeps its copies.
- a good start record of the mirror's own epoch at the expected sequence
  is taken as any other record, and one whose sequence the mirror already
  holds is a duplicate, so a resent start record never rolls the mirror
  back
- a record of the mirror's epoch whose sequence the mirror already holds is
  a duplicate, which is dropped and answered with an ACK of the last
  sequence taken, with the start bit clear, also while the mirror waits for
  its expected record
- a mirror with an epoch answers a damaged record or a gap with one NAK of
  the expected sequence in its own epoch, after which it ignores every
  record until the expected one arrives, except a duplicate and a good
  start record that begins a new sequence
- a mirror without an epoch does not answer a damaged record, and answers a
  good record that is not a start record with NAK 0 in the record's epoch,
  as does a mirror of another epoch that is not waiting for its expected
  record
- a record with the uncorrectable bit is acknowledged in sequence, and the
  mirror keeps its earlier copy of the line
- the mirror forgets its epoch, but not its copies, when its own link
  restarts

Descriptors
-----------

Bits 9:0 of a descriptor name its connection, which is its line, and the
other bits pass through unchanged. Descriptors leave in arrival order. A
descriptor covers every host write to its line that was accepted in an
earlier cycle. A write accepted in the same cycle as the descriptor may or
may not be covered. A write accepted after the descriptor is not covered,
and the descriptor does not wait for its record. A descriptor leaves once
every record that carries a covered write has been acknowledged, and at
once if its line was clean and not in flight, unless simplex release
(below) lifts the wait for acknowledgments. A lookup that meets the
streamer's read of its line takes the same sequence number as its tag
whichever goes first. A descriptor whose tag is at or behind the
acknowledged sequence is free to leave, which covers a line still marked in
flight whose record is already acknowledged but not yet retired. When
desc_out_ready is high and the descriptor at the head is waiting only for
an acknowledgment, it leaves within five cycles of the cycle in which that
acknowledgment is registered (see Acknowledgments).

Up to 256 descriptors wait. desc_in_ready is low while the queue is full and
while two descriptors wait for their lookups. A release frees its place in
the cycle after its transfer, so after a release from a full queue
desc_in_ready is high again at the second rising edge after the transfer,
unless two descriptors then wait for their lookups or the intake pause
(below) holds it low.

The state of a descriptor's line is looked up at most 34 cycles after the
cycle of its desc_in handshake, counting the descriptor ahead of it, the
host writes that it covers and the wait at the bank. A descriptor that
needs no wait is presented on desc_out_valid exactly 7 cycles after its
lookup when desc_out_ready is high and every earlier descriptor has left, so
it is presented between 9 and 41 cycles after its handshake. The bound
holds while host_rsp_ready is high, because a read that waits for room for
its response holds the host writes behind it.

A lookup whose descriptor was accepted 28 or more cycles ago goes ahead of a
host write to a clean line of its bank, which then waits one cycle. After
such a lookup desc_in_ready stays low for 255 cycles, so at most two such
lookups fall in any 284 cycles.

Simplex release
~~~~~~~~~~~~~~~

Simplex release is CONTROL bit 1, new in release 3.1. In a high-availability
pair the standby DPU can be lost. No acknowledgment then arrives, the log
fills and the release gate holds every descriptor of a written line, so the
transport engine stops sending. Clearing stream enable does not help,
because a descriptor still waits for the records that carry its writes. The
bit lets descriptors leave without replication while the pair runs on one
DPU.

With the bit at 1 the release gate does not wait for acknowledgments. Every
descriptor is still looked up, and it leaves in arrival order as soon as its
lookup is done, as a descriptor of a clean line does. With desc_out_ready
high and every earlier descriptor gone it is presented on desc_out_valid
exactly 7 cycles after its lookup. A descriptor that is waiting only for its
acknowledgment when the write takes effect leaves as if that acknowledgment
had been registered in the cycle of the write. With desc_out_ready high the
head is therefore presented two cycles after the cycle of the write, within
the five-cycle bound, and the descriptors behind it follow in order at one a
cycle. A descriptor can then leave before the records that carry its writes
have been sent or acknowledged.

Nothing else changes. The lookup with its 34-cycle bound and intake pause,
the streamer, the log, commit and replay and the link run as before, and
records are built and sent while the log has room. Firmware that wants the
records to stop clears stream enable itself. With the bit at 0 every bound
and figure of this document holds.

A write to CONTROL is carried out in one core cycle, the cycle of the write,
and the new value applies from the next cycle. Whether the descriptor at the
head waits is decided in every cycle from the bit's value in that cycle, and
the bit is not stored with a descriptor. Every write to CONTROL writes both
bits, so firmware that changes one writes the other's current value with
it.

A descriptor that the gate lets go is passed to the output, two registers
that drive desc_out in turn. When the bit returns to 0, every descriptor
that has not been passed to the output holds for its acknowledgment again,
those looked up while the bit was 1 included. Each stored descriptor still
carries the wait flag and tag of its lookup, and the bit only masks the
flag at the head. A descriptor passed to the output up to and including
the cycle of the write still leaves. Up to two of them can be presented
after the write while desc_out_ready is low, since desc_out_valid never
falls without a transfer.

.. list-table::
   :header-rows: 1

   * - In the cycle of the write
     - Outcome
   * - a lookup response
     - The descriptor is stored with its wait flag and tag as usual and
       reaches the head three cycles later at the earliest, when the new
       value applies. After a write of 1 it leaves as a descriptor of a
       clean line, 7 cycles after its lookup. After a write of 0 a tagged
       descriptor waits for its acknowledgment.
   * - an acknowledgment is registered
     - After a write of 1 the head is passed to the output once, in the
       cycle in which either event alone would pass it, and order is kept. After a write of 0
       the acknowledgment releases what it covers, within the five-cycle
       bound.
   * - a descriptor is passed to the output, or transferred on desc_out
     - The old value applies in the cycle of the write, so a descriptor
       passed to the output in that cycle leaves. A transfer on desc_out
       is never changed.
   * - a full queue (256 descriptors held)
     - After a write of 1 the head is presented two cycles after the write
       and the queue drains at one descriptor a cycle while desc_out_ready
       is high. desc_in_ready returns as after any release from a full
       queue.
   * - a core reset
     - The reset wins and the bit reads 0 afterwards. A ring access that
       reaches the core during the reset is answered with the error bit and
       not carried out, and one carried out in the first two cycles of the
       reset is lost with the rest of the state.
   * - a ring reset
     - The bit keeps its value, as every core register does. A write whose
       packet the ring reset drops may or may not have been carried out, and
       no response returns, so firmware reads CONTROL back.

Register ring
-------------

The ring carries packets of two words. The first is a header and the second
the data.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31:30
     - kind: 1 read, 2 write, 3 response, 0 other
   * - 29:24
     - node, 0x2C for this block
   * - 23:16
     - register address
   * - 15
     - error, in a response
   * - 14:0
     - zero

A read or write for node 0x2C is taken by the block, which sends on a
response packet with the same node and address, the error bit, and the read
data (or the written data). Every other packet is passed on unchanged, in
order. The error bit is set for an address that is not in the table below,
and for an access that arrives while the core is in reset, which is then not
carried out. A read answered with the error bit carries 0. ring_in_ready is
low during a ring reset and while the node holds a packet that it has not
passed on. The response leaves in the place of its request, so the node
keeps the order of the packets.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Function
   * - 0x00
     - ID
     - read
     - 0x4D434345
   * - 0x01
     - CONTROL
     - read, write
     - bit 0 stream enable (1 after reset); at 0 the streamer starts no record, and a line that it took in the cycle of the write still becomes a record. Bit 1 simplex release (release 3.1, 0 after reset), see Descriptors. In release 3.0 bit 1 reads 0 and a write to it has no effect
   * - 0x02
     - STATUS
     - read
     - bit 0 sweep done, bit 1 start acknowledged, bit 2 log full, bit 3 resend in progress
   * - 0x03
     - ECC_INJECT
     - read, write
     - bits 1:0 mode (1 one bit, 2 two bits, 3 as 2), bits 4:2 word. Armed while the mode is not 0, and cleared when a host write takes it
   * - 0x04
     - CORRECTED
     - read, write clears
     - reads with a corrected single error (host and streamer), 16 bits, saturating
   * - 0x05
     - UNCORRECTABLE
     - read, write clears
     - reads with an uncorrectable error (host and streamer), 16 bits, saturating
   * - 0x06
     - UE_LINE
     - read, write clears
     - bit 31 valid, bits 9:0 the line of the last uncorrectable record
   * - 0x07
     - ACK_DROPS
     - read, write clears
     - dropped acknowledgments, 16 bits, saturating
   * - 0x08
     - NAKS
     - read, write clears
     - NAKs taken and NAK 0s that begin a new epoch, 16 bits, saturating
   * - 0x09
     - TIMEOUTS
     - read, write clears
     - resends after a timeout, 16 bits, saturating
   * - 0x0A
     - ACKED_SEQ
     - read
     - bits 19:0 the acknowledged sequence
   * - 0x0B
     - NEXT_SEQ
     - read
     - bits 19:0 the sequence that the next dirtied line takes
   * - 0x0C
     - EPOCH
     - read
     - bits 7:0
   * - 0x0D
     - RECORDS
     - read, write clears
     - new records built, 16 bits, wrapping

Writes to read-only registers are ignored without an error. A read returns
the value from before any event of the same cycle. Where a
clearing write and an event meet in one cycle, the event counts, so the
counter reads 1 afterwards (and UE_LINE keeps the new line). A host read and
a streamer read that find errors in the same cycle count twice in CORRECTED
or UNCORRECTABLE. A write to
ECC_INJECT in the cycle in which a host write takes it arms it again.

An armed ECC_INJECT is taken by the next host write that any bank takes.
That write stores the line with bit 0 (mode 1) or bits 0 and 1 (mode 2)
of that word inverted, beside the check bits of the true data, so that the
word reads back with one or two bit errors. A single error is returned
corrected, and a double error returns the word as stored, with its bits
inverted.

Resets
------

Each reset is synchronous to its own clock and reaches other clocks only
through synchronizers, into FIFO and handshake control. Every reset input
is registered once at the block's edge, so the logic is cleared from the
second rising edge at which the input is sampled low, and every ready and
valid output of that clock is low from the third cycle of the reset until
the logic behind it is ready again. A transfer in the first two cycles of a
reset is lost with the rest of the state, as if it had come just before the
reset. A link_rx flit is taken from the second rising edge of link_rx_clk
at which link_rx_rst_n is sampled high.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - core_rst_n
     - 24 core_clk cycles
     - clears all core state and registers except EPOCH, flushes both link FIFOs, ends a ring access to the core with an error response, then clears every line in 256 cycles with either bank count; host_req_ready and desc_in_ready are first high 258 cycles after the first rising edge at which core_rst_n is sampled high, and link_tx_valid stays low until a record is ready
   * - link_tx_rst_n
     - 4 link_tx_clk cycles
     - flushes the TX FIFO and holds link_tx_valid low; at its end the block resends from the first unacknowledged record, in a new epoch when the start record was read for sending and is not yet acknowledged (see Acknowledgments)
   * - link_rx_rst_n
     - 4 link_rx_clk cycles
     - flushes the RX FIFO and drops flits; at its end the block resends from the first unacknowledged record, in a new epoch when the start record was read for sending and is not yet acknowledged (see Acknowledgments). An acknowledgment whose flit is taken from link_rx less than one link_rx_clk cycle and six core cycles before link_rx_rst_n is sampled low may or may not be taken
   * - ring_rst_n
     - 4 ring_clk cycles
     - drops a ring packet in progress; core registers keep their values

The core reset's length covers its two-stage synchronizers into the slowest
clock that it reaches (ring_clk): three ring cycles are 12 ns, or 16.2 core
cycles, and 24 cycles leave margin for the asynchronous phase. The other
resets reach core_clk, whose synchronizers take three core cycles (2.2 ns),
well inside four of their own cycles.

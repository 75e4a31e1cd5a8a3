Maglic-CCE plan
===============

Maglic-CCE keeps the live connection contexts of the DPU's transport engine
and copies every change to the standby DPU of a high-availability pair. It
stores 1,024 lines of 64 bytes with SEC-DED per 64-bit word, turns every
line that has been written into a 640-bit record, sends the records over a
256-bit mirror link and holds back each transmit descriptor until the mirror
has acknowledged the newest record of its connection. The block is one flat
level, maglic_cce, in ASAP7 at 1.35 GHz, with about 85,000 standard cells and
26 SRAM macros. Ports, registers and the order of events at the boundary are
specified in Maglic-CCE interface. This document gives the structure, the
floorplan, the clocking and the budgets behind them.

Data flow
---------

The transport engine reads and writes whole lines through the host port. A
write is stored in its line's bank with fresh check bits. The dirty bits of
all 1,024 lines are also held in flip-flops, so a write to a line that is
already dirty touches only the data, and the record still to come carries
it. A write to a clean line also updates the line state in a
read-modify-write. The version is advanced, dirty is set, the line takes the
next sequence number and its 10-bit line number is pushed into the dirty
queue. Every queue entry later gives exactly one record in queue order, which
is why a record's sequence number can be fixed when its line is pushed and
kept in the line state.

The streamer pops one line every five core cycles. In one bank slot it reads
the line's data, check bits and state, clears dirty and sets in_flight. The
record is the corrected 512 data bits and a 128-bit header whose CRC-32 is
computed at 128 bits a cycle over five cycles. It is written into the
replication log at its sequence number modulo 256 and packed densely into
256-bit flits, two records to a frame of five flits. Lines stay
writable while they are replicated. A write that reaches the bank after the
streamer's read sees a clean line and dirties it again under a newer
version.

Acknowledgment flits arrive on link_rx_clk and cross into core_clk through
the RX FIFO, where each ACK or NAK is parsed and registered. The ACK parser
drops a flit with a bad CRC, kind or epoch and holds the start-acknowledged
flag. Until the epoch's start record is acknowledged it takes only the
start ACK, and every other acknowledgment of the epoch begins a new epoch,
as a NAK 0 does once the start is acknowledged. The commit unit keeps the
epoch, the resume flag and the acknowledged sequence and walks the retired
log entries, reading line and version from each header and clearing
in_flight where the line's version still matches. It resends from the log
(go-back-N) after a NAK, a new epoch, a timeout or the end of a link reset.
A flag records that the epoch's start record has been read from the log
for sending. While it is set and the start is not acknowledged, a timeout
or the end of a link reset advances the epoch in the cycle of the rewind
request, and the parser drops the acknowledgment in its second stage and
kills the one in its first. An epoch therefore sends its start record once,
and a start ACK can only answer that copy. A copy that reaches a mirror
after the mirror's link restarted then carries an epoch whose answers the
block no longer takes, and the records that the block counts as
acknowledged are never overtaken by a late start record. The log keeps each record as it was built. As the flit packer takes
a record from the log it writes the current epoch and the start and resume
bits, and corrects the CRC with a fixed term for each changed bit, since the
CRC is affine in the record. A resend after a new epoch therefore carries
that epoch.

The release gate looks up the state of each incoming descriptor's line and
tags the descriptor with the line's sequence number when the line is dirty
or in flight. Descriptors leave in arrival order, a tagged one once the
acknowledged sequence reaches its tag and an untagged one at once. The 256
wait flags are flip-flops, and a background scan of the stored tags clears
each flag once the acknowledged sequence has passed its tag, so that no tag
can age out of the compare window while desc_out_ready is held low.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - maglic_cce
     - top level, clock muxes, reset distribution
   * - cce_host_port
     - request and response registers, response order, error flags
   * - cce_bank (BANKS copies)
     - arbiter for host, streamer, commit and lookup requests, the bank's
       data, check and state macros, dirty flip-flops of its lines, SEC-DED
       encode and check, state read-modify-write with bypass and write-back
       buffer, clearing sweep after reset
   * - cce_secded
     - (72,64) encoder and checker
   * - cce_dirty_queue
     - six line numbers per 64-bit word in two regfile macros used as one
       256-word ring, unpacking for the streamer, bypass while the ring is
       empty
   * - cce_streamer
     - pops lines, issues bank reads, builds records
   * - cce_crc32
     - CRC-32 of a record, 128 bits a cycle
   * - cce_log
     - six log macros, written by the streamer and read by replay and by the
       retire walk
   * - cce_flit_packer
     - packs new and replayed records into frames and flits, writes each
       record's epoch, start and resume bits and corrects its CRC
   * - cce_link_tx
     - TX FIFO (core_clk to link_tx_clk) and TX output registers
   * - cce_link_rx
     - RX input registers and RX FIFO (link_rx_clk to core_clk)
   * - cce_ack_parser
     - ACK and NAK messages from RX flits, start acknowledged, the decision
       to begin a new epoch
   * - cce_commit
     - epoch, resume and start-sent flags, acknowledged sequence, retire
       walk, replay and timeout, rewind after a link reset, new epoch on a
       resend before the start ACK
   * - cce_release_gate
     - line lookup, release queue in two regfile macros, wait flags and tag
       scan, descriptor output
   * - cce_ring
     - register ring node on ring_clk and its handshake into core_clk
   * - cce_regs
     - control, status and error counters on core_clk
   * - wrappers
     - cce_sram_256x256, cce_sram_256x128, cce_sram_256x64, cce_sram_256x34,
       cce_sram_128x64, cce_clock_gate, cce_clock_mux, cce_sync (every
       macro clock pin and 83 register groups are clocked through
       cce_clock_gate, see Clock gating)

Bank pipeline and state slots
-----------------------------

A bank is a three-stage pipeline.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - R
     - The arbiter picks one request, its address is registered into the
       macros, and the address is compared with the state write-data register
       and the write-back buffer.
   * - M
     - The state read data passes through the 12-bit version compare, the
       dirty and in_flight merge and the bypass select into the state
       write-data register. The raw 576 data and check bits are registered
       beside the macros.
   * - C
     - SEC-DED corrects each 64-bit word and flags single and double errors.

Every macro has a single port, so a state read-modify-write takes the state
port twice. A bank has one state slot per cycle, and the requests use it as
follows.

.. list-table::
   :header-rows: 1

   * - Request
     - State slots
   * - host write to a clean line
     - 2
   * - host write to a dirty line, host read
     - 0
   * - streamer read
     - 2
   * - retire
     - 2
   * - descriptor lookup
     - 1

The write half of a read-modify-write waits in an eight-entry write-back
buffer until a cycle in which no request reads the state. When a request's
line matches the write-data register or a buffer entry, its state is taken
from that copy and the update is merged into it. Because the match is found
in R, the M-stage loop holds only the select. The streamer is served first
at the state slot, and one buffer entry is reserved for its write-back, so a
full buffer never stalls it. A host access that meets the streamer's read in
its bank waits one cycle, and a write to a clean line also waits when the
seven other entries are in use.

The arbiter takes, in this order: the streamer's read; the drain of the
write-back buffer while no more than the reserved entry is free; then the
host request, with retires and lookups. Host reads and writes to dirty lines
use no state slot, so a retire or a lookup goes beside them in the same
cycle. A retire waits behind a host write to a clean line while fewer than
128 log entries are claimed and goes ahead of it from then on, so a bank
under a constant stream of clean writes still retires records before the
log fills. A lookup waits behind both until its descriptor is old, as given
below. With two banks and every request on one bank, each record can cost
that bank six state accesses (the clean write's read and write-back, the
streamer's and the retire's), so the rate falls to one record in six cycles
in that case only, and the dirty queue then runs empty instead of the log
filling (testbench run hotline measures 4.987 cycles a record under its bank
load in release 1.1, with every lookup held back).

Descriptor lookups
~~~~~~~~~~~~~~~~~~

A descriptor covers every host write accepted in an earlier cycle. In the
cycle after its desc_in handshake the release gate compares its line with
the four entries of the host port's queue, which then hold exactly the
writes accepted up to the handshake's cycle and not yet taken by a bank, so
a write of the same cycle is waited for as well. The matching entries are
kept as a mask that shifts down with the queue each time a bank takes its
head, and the lookup is offered once the mask is empty. Writes accepted
later never hold it back, so a host that rewrites the line in every cycle
cannot starve it. The lookup is offered at the earliest two cycles after
the handshake. A bank can take it in the cycle after the last covered write,
and the bypass then gives it that write's state.

Lookups issue in arrival order from a two-entry arrival buffer, and each
arrival counts the cycles since its handshake. The count gives the lookup a
claim at its bank.

.. list-table::
   :header-rows: 1

   * - Age of the descriptor
     - Claim of its lookup
   * - below 16 cycles
     - after host writes to clean lines and after retires
   * - 16 cycles
     - ahead of retires that are not urgent
   * - 28 cycles
     - ahead of writes to clean lines and of every retire (the first claim)

A lookup with the first claim waits only for the streamer's read and the
drain. A nearly full buffer holds seven entries or eight after the
streamer's write-back, nothing else takes an entry while the lookup waits,
and the streamer reads a bank at most once in five cycles. So the lookup is
held by at most one streamer read and two drains, and is taken at the
latest in the third cycle after it gets the first claim. While a descriptor
in the arrival buffer waits for a covered write, retires lose their lead
over host writes, so that the covered writes are held only by the streamer,
the drain and a lookup ahead.

The wait from the handshake (cycle t) to the grant is derived with these
terms.

.. list-table::
   :header-rows: 1

   * - Term
     - Cycles
     - Reason
   * - compare
     - 1
     - the lookup is offered no earlier than t + 2
   * - host queue
     - at most 18
     - the last covered write leaves by t + 18, see below
   * - first claim
     - 28
     - from t + 28 the lookup goes ahead of clean writes and retires
   * - bank, with the first claim
     - at most 3
     - one streamer read and two drains
   * - descriptor ahead
     - at most 3
     - the descriptor ahead is taken at most two cycles after this one's
       first claim, and the buffer moves up in the next cycle

The host queue term is counted cycle by cycle for the worst case, in which
the last covered write is the fourth of four writes to clean lines of one
bank whose buffer is one entry short of nearly full. Each write after the
first finds the buffer nearly full and waits one drain (3 cycles), the
streamer reads the bank three times in that span and each read costs its
own cycle and a drain (6), an urgent retire can still take the slot in the
first cycle, before the mask is registered, and costs a drain (2), and the
four writes take a cycle each (4), which gives 15 cycles from t + 1. A write
that entered an empty queue waits one more cycle, a read waits at most one
cycle for room for its response while host_rsp_ready is high, and the lookup
ahead takes one slot with the first claim. Counting each of these once, the
last covered write leaves by t + 18.

A descriptor alone in the buffer is then taken by max(t + 2, t + 19,
t + 28) + 3 = t + 31. A descriptor behind another waits for that one, which
was accepted at t - 1 or earlier and is taken by max(t + 19, t + 27) + 3 =
t + 30. It moves to the head in the next cycle, already past its first
claim, and is taken by t + 31 + 3 = t + 34. The bound is therefore 34 cycles
from the handshake to the grant. The age term sets it, so each cycle added
to the first claim adds one to the bound. From the grant a descriptor that
needs no wait is presented on desc_out_valid 7 cycles later (three for the
bank's response, then one each for the queue write, the regfile read, the
head register and the output register), so it leaves by t + 41. That fits the
testbench's allowance of 32 cycles before the five-cycle release bound and
twelve crossing cycles (49).

The bound holds while host_rsp_ready is high, because a read that waits for
room for its response holds every later request of the host port, covered
writes included.

A lookup that takes the first claim holds a write to a clean line of its
bank for one cycle, and the host port then stops for that cycle. A bank
that clean writes keep busy has no spare slot, so each such lookup slows its
records. In the hotline run a descriptor arrives in every cycle for the busy
bank, and without a limit 100 lookups took the first claim in that step and
the record interval rose to 5.335 cycles in the simulator, past the
testbench's 5.05. After a lookup is taken with the first claim, the
release gate therefore takes no new descriptor for 255 cycles. Lookups with
the first claim are then at most two in any 284 cycles, and the records of a
busy bank slow by less than 1% (5.005 cycles a record in the simulator and
5.010 in Verilator for the hotline run). The 16-cycle claim ahead of retires
that are not urgent costs no host cycle, because the log absorbs the delayed
retires, and it keeps most lookups of the sustained workload from reaching
the first claim (0.882 host accesses per cycle in Verilator, against 0.876
in release 1.1). Under a bank that clean writes keep busy, descriptors
therefore wait at the port rather than slow the records.

After a core reset every bank writes zeros into its data, check and state
words (zero check bits are correct for zero data) before its ports accept
requests.

Memories
--------

Sizes are taken from the kit's LEF files. Every macro has its pins on M4
along its west long edge and blocks M1 to M4.

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Contents
   * - data
     - fakeram7_256x256
     - 8
     - 33.25 x 84.00
     - 8 x 2,793.00 = 22,344.00
     - two per bank, bits 255:0 and 511:256 of a line
   * - check
     - fakeram_256x64
     - 4
     - 16.72 x 42.00
     - 4 x 702.24 = 2,808.96
     - one per bank, eight check bytes per line
   * - state
     - fakeram7_256x34
     - 4
     - 8.93 x 42.00
     - 4 x 375.06 = 1,500.24
     - one per bank, version[11:0], sequence[19:0], dirty, in_flight
   * - dirty queue
     - fakeregfile_128x64
     - 2
     - 8.36 x 33.60
     - 2 x 280.90 = 561.79
     - six line numbers and a count per word
   * - log data
     - fakeram_256x128
     - 4
     - 16.72 x 84.00
     - 4 x 1,404.48 = 5,617.92
     - record bits 511:0
   * - log header
     - fakeram_256x64
     - 2
     - 16.72 x 42.00
     - 2 x 702.24 = 1,404.48
     - record bits 639:512
   * - release queue
     - fakeregfile_128x64
     - 2
     - 8.36 x 33.60
     - 2 x 280.90 = 561.79
     - 48-bit descriptor and a 16-bit tag (wait flag and sequence[14:0])

The counts per bank are for BANKS of 4. At BANKS of 2 each bank has twice
as many data, check and state macros, two deep. The 26 macros take 34,799
um2. The regfiles have separate read and write
clocks, and both are tied to core_clk. Each macro type sits behind its
cce_sram wrapper. The kit's simulation models either have the wrong ports or
OR each write into the old word, so every simulation uses the project's own
models, which overwrite the word and give X for an unknown address or enable
and for the read data after a cycle without a read.

The Liberty views of all five types are typical only (0.7 V, 25 C). They give
218 ps from clock to output, 50 ps of setup and of hold on every input, and a
157 ps minimum period, at every load and slew. The constraints derate these
macros by 10% early and late, twice the cells' 5%, and every timing figure
that includes a macro is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Setup uncertainty (ps)
   * - core_clk
     - DPU clock generator, 1.35 GHz
     - 740.7
     - 22.2
   * - link_tx_clk
     - mirror-link PCS, 781.25 MHz, asynchronous to core_clk
     - 1,280.0
     - 38.4
   * - link_rx_clk
     - recovered by the PCS, 781.25 MHz +/-100 ppm, asynchronous to all
     - 1,279.8
     - 38.4
   * - ring_clk
     - management ring, 250 MHz, asynchronous
     - 4,000.0
     - 120.0
   * - scan_clk
     - DPU test clock, 200 MHz, shift mode only
     - 5,000.0
     - 150.0

Setup uncertainty is 3% of each period, and hold uncertainty is 8 ps on every
clock. link_rx_clk is timed at its fast limit (1,280 ps less 100 ppm).
Timing is closed at the SS corner (0.63 V, 100 C), with hold also at FF.

There are two modes. In func, scan_mode and scan_en are 0 by case analysis
and scan_clk is not defined. In shift both are 1, only scan_clk is defined,
and it reaches every flip-flop and macro clock pin through one cce_clock_mux
in each of the four functional domains. No scan chain crosses from one
clock tree to another. The 40 chains, at about 800 flip-flops each at most,
hold up to 32,000, which covers the 17,000 that the area estimate assumes.

core_rst_n, link_tx_rst_n, link_rx_rst_n and ring_rst_n are active low and
synchronous to their own clocks. A reset reaches another domain only through
synchronizers, into FIFO and handshake control. The effect and the minimum
length of each reset are given in Maglic-CCE interface, section Resets.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Signals
     - Pins
     - Edge
     - Clock
     - Budget
   * - host
     - host_req_valid, host_req_ready, host_req_write, host_req_line[9:0],
       host_req_wdata[511:0], host_rsp_valid, host_rsp_ready,
       host_rsp_rdata[511:0], host_rsp_error[1:0]
     - 1,041
     - west
     - core_clk
     - 300 ps from mean arrival
   * - core clock and reset
     - core_clk, core_rst_n
     - 2
     - west, near mid-height
     - core_clk
     - 300 ps from mean arrival
   * - descriptors
     - desc_in_valid, desc_in_ready, desc_in_data[47:0], desc_out_valid,
       desc_out_ready, desc_out_data[47:0]
     - 100
     - south
     - core_clk
     - 370 ps from mean arrival
   * - link TX
     - link_tx_clk, link_tx_rst_n, link_tx_valid, link_tx_data[255:0]
     - 259
     - notch, south inner edge
     - link_tx_clk
     - 450 ps from the clock pin
   * - link RX
     - link_rx_clk, link_rx_rst_n, link_rx_valid, link_rx_data[255:0]
     - 259
     - notch, west inner edge
     - link_rx_clk
     - 450 ps from the clock pin
   * - ring
     - ring_clk, ring_rst_n, ring_in_valid, ring_in_ready,
       ring_in_data[31:0], ring_out_valid, ring_out_ready,
       ring_out_data[31:0]
     - 70
     - south
     - ring_clk
     - 2.0 ns from mean arrival
   * - scan
     - scan_clk, scan_mode, scan_en, scan_in[39:0], scan_out[39:0]
     - 83
     - south
     - scan_clk
     - 2.0 ns in shift

Each budget is the maximum external delay on inputs and outputs alike, and
the minimum is 0. The host, descriptor and ring budgets are referred to the
mean clock arrival at the block's registers, since the neighbouring blocks
balance their trees to the same 380 ps. The link budgets are referred to the
clock pin instead. The PCS is the source of the clock as well as the
launching and capturing end of the data, so the link registers are placed at
the notch edges and their trees are kept short. In shift every port is held
to 2.0 ns against scan_clk, and in func the idle scan ports carry 300 ps. Drivers and loads are those of Maglic-CCE interface,
section Ports (BUFx4 on every input, 4 fF on every output).

Floorplan
---------

The outline is the bounding rectangle with its north-east quarter removed for
the mirror-link PCS. The starting figures below are derived in the section
Budgets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
   * - standard cells
     - 13,000 um2
   * - macros
     - 34,799 um2
   * - L-shaped core at 63%
     - 75,900 um2
   * - bounding rectangle
     - 285.6 um wide, 354.2 um high, 101,200 um2
   * - notch
     - 142.8 um x 177.1 um, 25,300 um2

The height is set by the bank slices. A slice is one data macro (84 um) with
a 2 um halo above and below, rounded up to 88.56 um on a 2.16 um step, which
is 8 rows of 0.27 um and 45 M4 tracks of 0.048 um. Four slices give 354.24
um, and the width follows from the area. The west half is then 142.8 um wide
and holds, side by side, two data macros (66.5 um), the check and state stack
(16.72 um) and their halos (8 um), which leaves 51.6 um for the host strip,
the bank channel and the channel east of the stack. The final outline, areas
and utilization come from the flow and are recorded in the run records. The
outline joins the locked limits at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west edge
     - host port registers and response path, core_clk entry near mid-height
   * - west half, both quadrants
     - four bank slices, south to north (two slices per bank at BANKS of 2).
       In each slice the two data macros face the bank channel from either
       side (MY and R0), and the check and state macros, stacked, face the
       channel to their east (MY).
   * - north-west quadrant, east side
     - RX registers, RX FIFO, ack parser and commit unit, against the
       notch's west edge
   * - south side, east of the banks
     - dirty queue and release queue regfile pairs on a short channel,
       release gate, ring node, descriptor, ring and scan pins
   * - south-east quadrant
     - streamer, CRC, the log macros in four columns facing two channels
       (the eastern column flush with the east edge), flit packer, and the TX
       FIFO and TX registers against the notch's south edge

Records therefore flow eastward from the banks, below the notch's corner,
into the log and on to the TX side, and acknowledgments flow back westward
from the notch's west edge to the banks and the release gate.

Macros are placed in R0 or MY only, which keeps their pin edge vertical and
facing its channel. Pins on the west edge and the notch's west edge use M4
and M6, and pins on the south edge and the notch's south edge use M5 and M7.
Signals route on M1 to M7, and M8 and M9 carry power. Above the macros M5 to
M7 stay free for routing. No rows, grid or routing lie in the notch.

Spare cells
~~~~~~~~~~~

From release 2.0 the layout is a base for metal-only changes, so the core
holds islands of spare cells that a change can wire in without moving a
cell. An island is two rows high and 2.81 um wide and holds the cells
below, 13 cells and 1.41 um2 in all.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - SDFHx1_ASAP7_75t_R
     - 1
     - D tied low, SI, SE and CLK on the scan chain
   * - NAND2x1_ASAP7_75t_L
     - 2
     - tied high
   * - NOR2x1_ASAP7_75t_L
     - 2
     - tied low
   * - AOI21x1_ASAP7_75t_L, OAI21x1_ASAP7_75t_L
     - 1 each
     - tied low
   * - XOR2x1_ASAP7_75t_L
     - 1
     - tied low
   * - INVx2_ASAP7_75t_L
     - 2
     - tied high
   * - BUFx3_ASAP7_75t_L
     - 1
     - tied low
   * - TIEHIx1_ASAP7_75t_L, TIELOx1_ASAP7_75t_L
     - 1 each
     - none

Each island's inputs are tied by its own two tie cells, and every gate output
is left open. The gates are LVT, faster than the RVT of most of the design,
because a metal-only fix cannot change a threshold later, and none is SLVT,
which the leakage budget keeps for the repair of late paths. The flop is the
design's own scan cell. In scan shift every flop must shift on scan_clk, so
each spare flop is clocked from the core tree and stitched into a core chain
like any other flop: SI comes from the chain, SE from scan_en, and QN feeds
the next scan input. Only D is tied. With scan_en at 0 the spare flops load
a constant and reach no output, and the open gates reach nothing, so the
equivalence checks of the layout against the RTL are unaffected by the
spares.

Every standard cell must lie within 30 um of a spare of each kind, counted as
the Manhattan distance between cell centers, which is the length that a fix
adds to a wire. The islands are first put on a grid of 36 um, each on the
nearest free rows, and a node with no row within 18 um (over a macro) is
dropped. Islands are then added at the row point farthest from any island
until every point lies within 27 um of one. Three areas get islands until
every point there lies within 18 um of one: the channel east of each bank's
check and state macros up to the middle of the core, where the bank's arbiter
and state-slot logic lies, the area within 15 um of the release queue
regfiles, where the release gate lies, and the host strip along the west
edge. The 3 um between 27 and 30 um covers the spread of the cells within an
island. The spares are placed before global placement and are fixed.

On layout 14 this gives 111 islands, 50 of them on the grid, with 1,443 cells
and 157.0 um2 (111 x 1.414 um2). That is 1.1% of the other standard cells at
placement (14,337 um2) and 1.05% when routed (14,948 um2), and 0.2 points of
utilization of the L-shaped core.

Clock tree and skew schedule
----------------------------

The core_clk pin is on the west edge near mid-height. From there a trunk
drawn on M6 and M7 reaches the middle of each of the three quadrants, where
the leaf trees start. At SS the insertion delay is at most 380 ps, and the
core flip-flops outside the offset groups arrive within 60 ps of one
another. The tree builder does not see the macro clock pins. They are
connected afterwards through branches sized for their group's offset, which
is taken from the mean arrival at the core flip-flops.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock pins
     - First plan at SS
     - Reason
   * - state
     - 4 (state macros)
     - 60 ps early
     - The state read data must pass the compare, merge and bypass select
       into the write-data register in one cycle.
   * - bank
     - 12 (8 data, 4 check)
     - 40 ps early
     - The read data is registered beside the macro, and the advance gives
       hold margin at 2,424 input pins, where the macros' 50 ps hold time
       would otherwise need buffers at FF.
   * - log
     - 6
     - 40 ps late
     - The 640-bit write data arrives late from the CRC stage. The delay
       costs hold at 700 input pins.
   * - queues
     - 8 (read and write clocks of 4 regfiles)
     - 0
     - none

An early macro clock lengthens the paths out of the macro, shortens those
into its address and data pins by the same amount and eases their hold. A
late clock works the other way, and at FF its delay must be bought back with
hold buffers on the macro's inputs. The values are set from placed timing,
and each achieved arrival must lie within 15 ps of plan at SS. The skew schedule
lists the planned and achieved offset of every macro clock pin. The link
trees are rooted at their notch-edge pins and kept short, and the ring tree
stays near the south edge.

As built, a root buffer at the core clock mux (the LVT cell) drives one
trunk branch to each quadrant, with repeaters every 80 um, and the
south-east quadrant, which holds more than 6,000 flip-flops, is split
between two taps. Delay buffers ahead of the earlier taps bring the four
within about 4 ps of each other. The macro clock pins hang from a macro tap
in each quadrant through delay chains sized from the schedule
(flow/skew_schedule.csv). The ECO stage reads each pin's error on the
routed and extracted layout with the sign-off's timer and re-tunes any chain
that is more than 8 ps off plan by one or more buffers of about 18.7 ps. The first
plan's offsets were kept. Each link clock pin sits among the data bits that
it clocks, with its clock mux and the 355 first link registers at the notch
edges. The scan chains of link_rx_clk are on scan ports 36 and 37, that of
link_tx_clk on port 38 and that of ring_clk on port 39. On layout 14
(runs/signoff-14.rst, run 2) the core flip-flops arrive at 351.6 ps at most
at SS, within 29.0 ps of one another, and every macro clock pin within
8.3 ps of plan.

The gated tree of release 3.0 keeps the trunk and its taps, now built of
SLVT buffers. Each register gate of core_clk stands beside the tap of the
area that holds most of its flip-flops, on a gate tap fed from that tap's
input, so the gate takes the tap's place on the way to its flip-flops, and
drives a root buffer from which the tree builder grows its subtree. The
gates of the link and ring clocks stand beside their muxes, whose ungated
flip-flops move to a tap of their own. Every tap and gate of a clock is then
balanced to the latest branch with delay buffers, at SS. A macro's gate
takes the place of the driver at the end of its branch, in front of the
macro's pin edge, and is sized among the kit's clock-gate cells. The scan
chains join the flip-flops of one gate where they can, in bands of 20 um
along each chain's strip, because a scan path between two gated subtrees
needs a hold buffer wherever their branches differ at FF. On layout 15
(runs/signoff-15.rst, run 1) the core flip-flops arrive at 377.0 ps at most
at SS, within 50.6 ps of one another, and every macro clock pin within
9.3 ps of plan.

Clock gating
------------

On the sustained workload release 2.0 takes 274.14 mW at TT (power run 1 of
runs/power.rst). Of this, 93 mW is the configuration's fixed per-macro
estimate and 109.2 mW is internal power charged on every edge of the 30
macro clock pins, whether or not the macro is selected. The 18,730
registers take 31.7 mW, almost all of it on their clock pins, and the clock
tree 14.3 mW. Release 3.0 stops the clock of a macro port in every cycle in
which that port does not work, and the clock of every register group that
loads rarely enough to repay its gate.

Every gate is an instance of cce_clock_gate, the wrapper of the kit's
integrated clock gate ICGx1_ASAP7_75t_R (a latch transparent while the clock
is low, and an AND of the clock with the latched enable). Its test enable is
scan_en, so every gate is open in scan shift and every flip-flop shifts on
scan_clk. In func and in capture the gates follow their enables. A gated
register loads on every edge of its gated clock, with no hold term in the
RTL, so a fault in the enable changes what the register holds. Where a
group has a synchronous reset, the gate's enable includes its domain's
reset and the register takes its reset value on that edge.

The gated clock is a continuous assignment of the source clock in the
cell's model, with no delay, so in zero-delay simulation it rises in the
same evaluation region as its source, before any nonblocking update of that
edge. A register or macro on a gated clock therefore samples the value that
a register on the source clock held before the edge, in the simulator and in
Verilator, on the RTL and on the netlists. The wrapper holds nothing but the
cell, to keep it so. make clock-gate-race shows it.

Macro ports
~~~~~~~~~~~

Each macro wrapper gates its macro's clock pin by that macro's own select
for that port: ce_in for the single-port macros, wen_in and ren_in for the
two clocks of each register file. The locked SRAM models make the read data
unknown after any edge without a read, so the RTL only reads a macro's
output in the cycle after a selected read (bank data, check and state read
data, the log's send and walk data, the dirty queue's read word and the
release queue's read data, each loaded or used only after its read). With a
stopped clock the output holds where it used to go unknown, so no value that
was defined before changes.

The fraction of core_clk cycles in which each port is selected comes from
the RTL simulation of the sustained workload (make gate-activity). The
saving of a port is its internal power in run 1 times the fraction of cycles
in which its clock now stops, less about 3 uW for the gate, whose own clock
pin carries 2.2 fF, about four flip-flops' clock pins.

.. list-table::
   :header-rows: 1

   * - Macros
     - Clock pins
     - Enable
     - Selected
     - Run 1 (mW)
     - Predicted saving (mW)
   * - bank data and check (g_bank*.u_data0..3, u_check)
     - 12
     - data_select of the row
     - 0.232
     - 43.7
     - 33.5
   * - bank state (g_bank*.u_state)
     - 4
     - state_select of the row
     - 0.311
     - 14.6
     - 10.0
   * - log data and header 1 (u_log.u_data0..3, u_header1)
     - 5
     - data_select
     - 0.375
     - 18.2
     - 11.4
   * - log header 0 (u_log.u_header0)
     - 1
     - header_select
     - 0.562
     - 3.6
     - 1.6
   * - dirty queue (u_dirty_queue.u_ring0, u_ring1)
     - 4
     - ring write and read of the half
     - 0.016
     - 14.5
     - 14.3
   * - release queue writes (u_release_gate.u_queue0, u_queue1)
     - 2
     - write of the half
     - 0.034
     - 7.3
     - 7.0
   * - release queue reads
     - 2
     - read or scan of the half
     - 0.500
     - 7.3
     - 3.6
   * - all
     - 30
     -
     - 0.253
     - 109.2
     - 81.5

The release queue's tag scan reads whenever the head prefetch does not, so
one of its two read pins runs in every cycle.

Register groups
~~~~~~~~~~~~~~~

A group is a set of registers of one clock domain that load together on one
enable. A flip-flop's clock pin costs about 1.5 uW at TT and a gate whose
clock runs about 3 uW, so at 20% enable a gate repays itself from about
three flip-flops. Because each gate also takes a subtree and a place in the
tree, groups of fewer than 16 flip-flops stay ungated. The gated groups of
release 3.0 are below, with the fraction of their own clock's cycles in
which they load, the enable's depth of logic from registers, and the saving
predicted from run 1's table by scripts/gating_plan.py (each gate in runs/gating-plan.csv). The prediction for a
register counts its whole internal power, so it is an upper bound, and it
leaves out the hold multiplexers that the gates remove.

The host port's response slots are given for layout 17 (release 4.1),
which has four of them where release 3.0 had three. Their enable fraction
is from ``make gate-activity`` on release 4.1's RTL, and each slot's 514
flip-flops are taken at run 1's ungated 0.799 mW, so each gate is predicted
to save 0.775 mW. The sign-off's power run of build 17b reads 0.048 mW of
internal power behind each gate, a saving of 0.751 mW a gate (3.00 mW for
the four). The other rows are release 3.0's.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Gates
     - Flip-flops
     - Enable (depth)
     - Enabled
     - Predicted saving (mW)
   * - cce_link_tx
     - flit_store, one gate per entry
     - 16
     - 4,096
     - write pointer's entry while the FIFO has room (4)
     - 0.062
     - 5.88
   * - cce_host_port
     - waiting_data and waiting_error, per response slot
     - 4
     - 2,056
     - response_push to the slot (2)
     - 0.026
     - 3.10
   * - cce_host_port
     - output_data, per output entry
     - 2
     - 1,024
     - output_load to the entry (3)
     - 0.052
     - 1.52
   * - cce_bank (x2)
     - c_data, c_check
     - 2
     - 1,152
     - m_read (1)
     - 0.145
     - 1.67
   * - cce_bank (x2)
     - response_data, response_single, response_double
     - 2
     - 1,056
     - c_host or c_stream (1)
     - 0.145
     - 1.48
   * - cce_bank (x2)
     - entry_index and entry_state, per write-back entry
     - 16
     - 688
     - m_writes to the entry (2)
     - 0.035
     - 1.00
   * - cce_flit_packer
     - held, next
     - 2
     - 1,280
     - held_load (5), send_data_valid (0)
     - 0.187
     - 1.71
   * - cce_streamer
     - finished
     - 1
     - 608
     - record_done (2)
     - 0.187
     - 0.81
   * - cce_link_rx
     - fifo_word, per entry (link_rx_clk)
     - 8
     - 776
     - write pointer's entry on a write (4 to 5)
     - 0.020
     - 0.67
   * - cce_release_gate
     - lookup_data, per lookup entry
     - 4
     - 192
     - free entry or pop (4)
     - 0.284
     - 0.21
   * - cce_link_rx
     - flit_data
     - 1
     - 96
     - FIFO not empty (2 to 3)
     - 0.094
     - 0.14
   * - cce_bank (x2)
     - c_version, c_sequence, c_wait and the response's
     - 4
     - 132
     - m_stream or m_lookup, c_stream or c_lookup (1)
     - 0.127
     - 0.17
   * - cce_commit, cce_ack_parser, cce_dirty_queue
     - sequences and acknowledgment registers (reset folded in)
     - 6
     - 165
     - their valid or the domain's reset (1 to 2)
     - 0.096 to 0.189
     - 0.22
   * - cce_regs, cce_ring (core_clk)
     - counters, access and response registers (reset folded in where they reset)
     - 9
     - 176
     - the event, a write to the counter, or the reset (1 to 4)
     - 0.001 to 0.189
     - 0.25
   * - cce_ring (ring_clk)
     - header, data, ring_out_data
     - 3
     - 96
     - take_header, take_data, send (2 to 4)
     - 0.046 to 0.098
     - 0.02
   * - cce_link_tx (link_tx_clk)
     - tx_data
     - 1
     - 256
     - advance (7 to 8, in a 1,280 ps cycle)
     - 0.810
     - 0.05
   * - cce_streamer
     - record, and the CRC's data_term and state
     - 3
     - 704
     - record and CRC steps (0 to 2)
     - 0.937
     - 0.09
   * - all registers
     -
     - 84
     - 14,553
     -
     -
     - 19.0

record and the CRC registers load in 94% of cycles and save almost nothing.
They are gated for the hold multiplexers that the gates take out of the
record and CRC setup paths. Two enables open in more cycles than the load
that they replace, with no change at the ports: a TX entry loads whenever
the FIFO has room, ahead of the take, and is rewritten before it is
published, and the first free lookup entry takes the head arrival in every
cycle, which keeps the bank arbitration out of the enable. u_ring.u_access_gate
drives 14 flip-flops after synthesis, below the 16 of the rule, since
synthesis merged registers of constant value there.

These candidates stay ungated.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Flip-flops
     - Reason
   * - cce_host_port
     - request_write, request_line, request_data of the four request entries
     - 2,092
     - The entries shift on every bank take, in 88% of cycles, and the take
       passes about 8 levels of bank arbitration. A ring buffer in their
       place would put a 4:1 multiplexer on the bank's request data.
   * - cce_release_gate
     - arrival_data
     - 96
     - The enable starts at desc_in_valid, whose 370 ps input budget leaves
       no time for the gate's setup, and passes the lookup grant.
   * - cce_release_gate
     - head_data, head_tag, output_data
     - 285
     - head_pop passes the 15-bit tag subtract, and a wider enable would
       change desc_out_data while it is not valid.
   * - cce_release_gate, cce_bank
     - wait_flag, dirty
     - 256, 1,024
     - one enable per bit
   * - cce_commit, cce_ack_parser
     - next_unsent, last_sent_sequence, walk_sequence, send_sequence,
       taken_acknowledged
     - 120
     - Each enable passes a 20-bit compare or subtract (about 7 levels).
   * - cce_dirty_queue
     - output_line
     - 50
     - The enable passes the streamer's pop handshake (6 to 7 levels) for
       little gain.
   * - cce_link_rx
     - rx_data_q
     - 96
     - loads in every cycle
   * - every unit
     - synchronizers, Gray pointers, FIFO pointers and groups under 16
     -
     - crossings and size

Prediction
~~~~~~~~~~

The 113 gates are predicted to save 99.7 mW, 81.5 mW of it at the macro
clock pins, which would bring the sustained workload to about 174 mW, 36%
below run 1. The macro gates alone exceed the 10% goal (power_mw at most
246.7 mW, a goal of the sign-off configuration). The measured figures stand
beside these in runs/power.rst.

Gate timing
~~~~~~~~~~~

The gate's enable has a setup time of about 60 to 70 ps at SS, against a
scan flip-flop's 25 ps, and is checked against the gate's own clock, which
arrives ahead of the clock of what it drives. A register gate stands in the
place of a tree level, fed from its quadrant's trunk and driving a subtree
of its own, so the insertion delay at its flip-flops is tap, gate and
subtree, balanced to the ungated flip-flops' mean. Its clock leads its
flip-flops by the gate and subtree, about 80 to 100 ps, so its enable must
arrive about 570 ps after the launching edge at the latest. A macro gate
stands in place of the driver at the end of the macro's branch, so its
clock leads the macro's by the gate's own delay, about 40 ps, and the
branch's delay chain is shorter by as much. The state macros' clocks are
scheduled 60 ps early, so their enable, state_select, must arrive about
550 ps after its launch, through about 11 levels of logic, the deepest of
all. The enables of register groups are registers or up to about 5 levels
of logic from registers. On layout 15 the sign-off's worst enable setup is
+52.7 ps (core_clk, func/SS, a bank data macro's gate) and the worst enable
hold +55.8 ps (ring_clk, shift/FF). The worst of each clock domain is in
runs/signoff-15.rst, and every gate's enable slack after the ECO stage in
the flow's gates report.

Power grid
----------

Power is fed from above. The supply pins are M8 and M9 straps laid over the
L-shaped core, and below them straps on M7, M6 and M5 tie down to the cell
rails on M2 and M1. Over each macro the M5 straps cross its M4 supply
stripes and connect to them. The static drop must stay within 3% of the
supply on each rail, which is 21 mV at the typical corner's 0.7 V.

.. list-table::
   :header-rows: 1

   * - Macro
     - Estimate (mW)
     - Count
     - Total (mW)
   * - fakeram7_256x256
     - 6.0
     - 8
     - 48.0
   * - fakeram_256x128
     - 4.0
     - 4
     - 16.0
   * - fakeram_256x64
     - 2.5
     - 6
     - 15.0
   * - fakeram7_256x34
     - 1.5
     - 4
     - 6.0
   * - fakeregfile_128x64
     - 2.0
     - 4
     - 8.0

The 26 macros draw 93 mW (133 mA at 0.7 V) by the requirements' estimates.
The standard cells' share comes from the power run on the sustained workload.

Budgets
-------

Area and outline
~~~~~~~~~~~~~~~~

The cell area is estimated from the cell count before synthesis gives it. Of
85,000 cells about one in five is a flip-flop, which becomes an SDFHx1 scan
cell of 1.35 um x 0.27 um (0.3645 um2). The remaining 68,000 cells average
about 0.10 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - standard cells
     - 17,000 x 0.3645 + 68,000 x 0.10
     - 13,000 um2
   * - macros
     - sum of the memory table
     - 34,799 um2
   * - L-shaped core
     - (13,000 + 34,799) / 0.63
     - 75,900 um2
   * - bounding rectangle
     - 75,900 x 4 / 3
     - 101,200 um2
   * - height
     - 4 x 88.56
     - 354.24 um
   * - width
     - 101,200 / 354.24
     - 285.6 um
   * - notch
     - 142.8 x 177.1
     - 25,300 um2

At BANKS of 2 the estimate was about 55,000 cells and 8,400 um2. The
measured size is larger. The first synthesis at 2 banks gave 81,396 cells
(runs/sizing.rst), and the netlist of the RTL freeze, which the sign-off
reads, has 77,065 cells and 11,788 um2 of standard cells with taps left out
(runs/signoff-full.rst). The estimate took the bank controllers for most of
the logic, but halving the banks removed only 15,600 cells. Most of the
logic follows the datapath width, which does not change with the bank
count: the streamer's 640-bit record registers and CRC, the host port's
512-bit buffers, the link FIFOs and the log and release queue registers,
with about 18,700 registers in all, each kept by the synthesis script.

The outline is frozen from the measured netlist by the same rule: a core of
(11,788 + 34,799) / 0.63 = 73,948 um2 over the L, a height of 354.24 um and a
width of 279.072 um on the 0.864 um column step. With taps the starting
utilization is 63.3%. The bounding rectangle is 283.392 x 358.56 um
(101,613 um2), and the notch is 139.54 x 177.12 um. The floorplan stops
only if a netlist needs more core than the frozen outline gives, that is,
if its own width at 63% is over 279.072 um. A smaller netlist is placed in
the frozen outline at the utilization that it gives, which is reported as it
is: the gated netlist of release 3.0 fills 60.6% of the core with taps
(60.2% without), against 63% at the start and release 2.0's 63.3%, because
the gates took out about 1,945 um2 of hold multiplexers.

State loop
~~~~~~~~~~

The path runs from the state macro's clock through its read data, the
version compare, the merge and the bypass select to the state write-data
register.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - core_clk period
     - 740.7
   * - setup uncertainty
     - -22.2
   * - scan flip-flop setup at SS (SDFHx1, 25 ps at a 40 ps data slew)
     - about -25
   * - available
     - 693
   * - macro clock to output, 218 ps derated by 10%
     - -240
   * - left at SS for wires, compare, merge and select
     - 453
   * - with the state group's 60 ps advance
     - 513

The 5% OCV on the cells and wires of the path comes out of the 453 ps, and
so do up to 11 ps more of setup if the data edge is sharp. The advance is
paid on the paths into the state macro's pins. From the
write-data register (about 110 ps from clock to output at SS) they have
740.7 - 22.2 - 60 - 50 - 110 = 499 ps for their wire. These figures rest on
the typical-only macro view and are estimates.

Link rate and framing
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - record rate
     - 1.35 GHz / 5
     - 270 M records/s
   * - record bandwidth
     - 270 M x 640 bits
     - 172.8 Gb/s
   * - link bandwidth
     - 781.25 MHz x 256 bits
     - 200 Gb/s, 13.6% left for replay
   * - flits per record, packed
     - 640 / 256
     - 2.5
   * - flit rate needed
     - 270 M x 2.5
     - 675 M of 781.25 M flits/s
   * - record padded to three flits
     - 3 x 1.28 ns
     - 3.84 ns against 5 x 0.7407 = 3.70 ns
   * - frame of two records
     - 2 x 640 = 5 x 256
     - 5 flits
   * - frame closed by a filler
     - 640 + 128 = 3 x 256
     - 3 flits

A padded record would need more link time than five core cycles give, so
records must be packed, two to a frame. When no further record is in the
streamer, CRC or log stage and none can start at once (the dirty queue is
empty, the log is full or stream enable is 0), the packer closes the frame
after one record with the 128-bit filler, so that the tail of the last
record never waits for traffic. The filler costs half a flit, and only
when the streamer has nothing to send.

Log window
~~~~~~~~~~

The log holds 256 records, and at full rate the streamer writes one every
3.70 ns, so 256 x 3.70 ns = 948 ns of acknowledgment latency is covered
before the streamer must wait for a free entry.

Release latency
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - the acknowledgment is registered by the ACK parser
   * - 1
     - the acknowledged sequence is updated, the head descriptor's tag is
       compared with it, and the head moves into a free output register
   * - 2
     - desc_out_valid is high

Two cycles meet the five-cycle limit with three to spare, provided that the
head descriptor and its tag are read from the regfile ahead of time. With
desc_out_ready high, every earlier descriptor has left, so one of the two
output registers is free. desc_out_ready moves only the read select and the
valid flags of the output registers and one register that passes the
release to the count of held descriptors a cycle later, so desc_in_ready can
stay low one cycle longer when the queue was full.

Slot budget per bank
~~~~~~~~~~~~~~~~~~~~

The sustained workload makes one host access per cycle, and one write in
five finds its line clean. Clean writes then come at the record rate of one
per five cycles, and every record brings one streamer read and one retire.
One descriptor lookup per record is assumed.

.. list-table::
   :header-rows: 1

   * - Request
     - Per bank and cycle at 4 banks
     - Slots
   * - clean writes
     - 0.2 / 4 = 0.05
     - 0.10
   * - streamer reads
     - 0.05
     - 0.10
   * - retires
     - 0.05
     - 0.10
   * - lookups
     - 0.05
     - 0.05
   * - total
     -
     - 0.35

About a third of the state slots are used at 4 banks. At 2 banks every rate
per bank doubles and 0.70 of the slots, about two thirds, are used.

Resend timeout
~~~~~~~~~~~~~~

A timeout is 4,096 cycles, or 4,096 x 0.7407 ns = 3.03 us, which is 3.2
times the 948 ns log window. A peer that acknowledges within the window
advances the acknowledged sequence long before the timeout, so only a lost
acknowledgment or a silent link reaches it, and the resend then starts
within 3.03 us.

Resend start
~~~~~~~~~~~~

The interface bounds the time from the start of a resend to its first flit
on link_tx. Two paths run at the same time. The core path builds the
resend's first frame and publishes it to the TX FIFO, and the link path
sends the complete frames already in the FIFO and the idle flit. Cycle N is
the one in which the commit unit asks for the rewind, which is the cycle in
which a NAK or an acknowledgment that begins a new epoch is registered, or
the last cycle of a timeout. A timeout or link reset that begins a new epoch
asks for the rewind in the same cycle, so the bounds hold for it as well. The core path's worst case is a first frame
whose second record is still to be built.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - N + 1
     - the rewind is registered and the frame being built is dropped
   * - N + 2
     - the idle flit is written and the first record's log read is offered
   * - N + 4
     - the log read at the latest, after the streamer's log write and a
       walk read
   * - N + 7, N + 8
     - flits 0 and 1 of the first record
   * - N + 9
     - flit 2 needs the next record, none is in the log, and a line that
       has just entered the dirty queue keeps the frame open
   * - N + 10
     - the streamer pops that line
   * - N + 21
     - its record is written to the log (issue, three bank stages, five CRC
       steps, two to the log write)
   * - N + 23
     - its log read, one cycle late behind a walk read
   * - N + 25 to N + 27
     - flits 2 to 4, and the frame is complete
   * - N + 28 to N + 32
     - the frame is published one entry a cycle

The read side of the TX FIFO sees the frame five link_tx_clk cycles later
(two synchronizer stages and one more for a change that just misses an
edge, the pointer register and the output register), so the core path takes
33 core cycles and 5 link_tx_clk cycles. The frames complete by cycle N are
published by N + 5, and on the link path they leave back to back after the
same crossing, followed by the idle flit and the resend's first flit, which
takes 6 core cycles and 6 + F link_tx_clk cycles for F flits ahead. The
interface gives the sum of the two, 33 core cycles and 6 + F link_tx_clk
cycles, which also covers a full FIFO (F = 16). The idle flit and the
resend's flits then wait for room, the core sees each entry four core
cycles after the read side frees it, and the resend's frame is written and
published while the read side still sends the 16 flits ahead.

The end of a link_rx reset reaches the commit unit one link_rx_clk cycle and
four core cycles after the first edge at which link_rx_rst_n is sampled high
(the link_rx_clk register of the reset, two synchronizer stages, one cycle
for a missed edge and the edge detector), which gives one link_rx_clk
cycle, 37 core cycles and 6 + F link_tx_clk cycles.

After a link_tx reset the flush handshake ends 7 link_tx_clk cycles and 11
core cycles after the first edge at which link_tx_rst_n is sampled high.
The link side sees the stop and echoes it in three cycles, the core takes
the echo through its synchronizer and waits four settle cycles, and the
release crosses to the link side and its echo back, each synchronizer with
one cycle for a missed edge. The FIFO is then empty except for the idle
flit written as the flush ends, so F is 1 and the bound is 44 core cycles
and 14 link_tx_clk cycles.

Hold cost of the offsets
~~~~~~~~~~~~~~~~~~~~~~~~

At FF a macro input needs its data held for the macro's 50 ps hold time plus
8 ps of uncertainty plus the group's delay, counted from the mean flip-flop
clock. A scan flip-flop (SDFHx1) launches after about 32 ps at FF (33 to 35
ps less the 5% early derate), so without wire a pin is 26 ps short before any
offset. The hold buffer is BUFx2 (0.27 um x 0.27 um, 0.0729 um2), which adds
about 13 ps at FF. The cap
is 7% of 13,000 um2, or 910 um2 (12,480 buffers). Input pins are counted
from the LEF files, clock pins left out.

.. list-table::
   :header-rows: 1

   * - Group
     - Input pins
     - Offset
     - Short by
     - Buffers
     - Area (um2)
     - Share of cells
   * - state
     - 4 x 44 = 176
     - 60 ps early
     - none (34 ps spare)
     - 0
     - 0
     - 0
   * - bank
     - 8 x 266 + 4 x 74 = 2,424
     - 40 ps early
     - none (14 ps spare)
     - 0
     - 0
     - 0
   * - log
     - 4 x 138 + 2 x 74 = 700
     - 40 ps late
     - 66 ps
     - 5 x 700 = 3,500
     - 255
     - 2.0%
   * - queues
     - 4 x 144 = 576
     - 0
     - 26 ps
     - 2 x 576 = 1,152
     - 84
     - 0.6%

The planned offsets cost about 339 um2, 2.6% of the cells, and leave about
570 um2 of the cap for flip-flop paths across the 60 ps skew. The log's
delay alone accounts for three buffers per pin (2,100 buffers, 1.2%). Without
the bank group's advance its 2,424 pins would be 26 ps short and need about
4,850 buffers (353 um2, 2.7%), which would bring the macros' share to 5.3%.
An achieved offset 15 ps later than plan adds about one buffer per pin. The
count takes every path as a bare flip-flop-to-pin connection, which
overstates it, and leaves out the early derate on the buffers, which
understates it. It rests on the typical-only macro view, and the hold-buffer
report of the routed design gives the real share.

Sizing parameter
~~~~~~~~~~~~~~~~

BANKS is 4 as planned and 2 is accepted. At 2 the same 26 macros serve two
banks of twice the depth, streamer conflicts double and about two thirds of
the state slots are used. The first synthesis counted 97,019 cells at 4
banks and 81,396 at 2 (runs/sizing.rst), so BANKS is 2, which comes nearer
to 85,000. The bank logic does not halve as first estimated, because most
of the cells lie outside the banks. The sustained workload at 2 banks keeps
4.999 cycles a record and takes 0.876 host accesses a cycle.

The RTL is frozen at commit 457c5ac. Later RTL changes need a reason from a
report, a review or a failing test.

Sign-off
--------

There is one sign-off level, maglic_cce, whose configuration includes the
locked limits. The modes are func and shift, and the corners are ASAP7's SS,
TT and FF. The sign-off command judges the testbench on the RTL and the
netlists, coverage and mutants, equivalence, clock-domain crossings, setup
and hold in both modes at the slow and fast corners with extracted
parasitics and 5% OCV, port budgets and skew at the port registers, slew,
capacitance and fanout, placement, routing, the power grid, static IR drop,
DRC and LVS, and the record interval (at most 5.0 cycles per line).

The project's own scripts measure the rest.

.. list-table::
   :header-rows: 1

   * - Measure
     - Limit
   * - utilization of cells and macros over the L-shaped core
     - 63% at floorplan
   * - core_clk insertion delay at SS
     - at most 380 ps
   * - skew among core flip-flops outside the offset groups
     - at most 60 ps
   * - achieved offset of every macro clock pin
     - within 15 ps of plan at SS
   * - hold-buffer area
     - under 7% of standard-cell area
   * - SLVT cells
     - at most 25% of cells
   * - scan shift simulation
     - a pattern flushed through every chain
   * - four-state reset simulation
     - no control output unknown after reset

A miss that is not yet closed stands in the pending list with its figure
until it is.

Simplex release ECO
-------------------

Release 3.1 adds simplex release, CONTROL bit 1 (Maglic-CCE interface,
Descriptors, Simplex release), as a metal-only change of release 3.0's
routed database (commit b1121af, layout 15, build 15c). When the standby DPU
is lost no acknowledgment arrives, the log fills and the release gate holds
every descriptor of a written line, so the transport engine stops sending.
The bit lets descriptors leave without waiting for acknowledgments. The same
change restores the setup margin of the paths from desc_out_ready.

Simplex release is now part of rtl/ and tb/, and every later layout is
built from them. The ECO that carried it into release 3.0's database stays
in the tree as it ran: the RTL and bench patches and the make includes in
eco/, flow/spare_patch.tcl and signoff/maglic_cce_eco2.toml, which signs
off release 3.1 with the same locked limits, a [frozen] table and release
3.0's goals. They apply to release 3.0's rtl/ and tb/, so they are run from
commit 683df7b, and neither make nor CI runs them on later commits.

Why metal-only
~~~~~~~~~~~~~~

Release 3.0's layout carries 1,443 spare cells in 111 islands (Spare
cells), and no change has used them yet. The new logic is one flip-flop and
nine gates, which three islands hold. Every cell of release 3.0, spare and
tie cells included, therefore keeps its master, place and orientation, no
cell is added or removed, and only the wiring changes.

RTL patch
~~~~~~~~~

eco/rtl.patch adds one register and one term. cce_regs gains simplex, which
a core reset clears and every CONTROL write loads from write data bit 1, and
which is read back on bit 1. Like stream_enable it has no clock gate, and a
ring reset does not reach it. In the release gate the head's release
condition becomes::

    head_release = head_present & (~(head_wait[0] & ~simplex) | reached(acked_sequence[14:0], head_tag[0]))

The term masks the head's wait flag, and the compare with the acknowledged
sequence stays as it was. acked_sequence comes across the die from the
commit unit at the notch's west edge, and the release gate already holds
the design's worst setup path (+10.1 ps at func/SS, desc_in_valid to
u_release_gate.lookup_first), so no gate is added after the compare.
head_wait[0] is a register of the release gate itself, and its branch takes
the term. The stored wait flags, the head's flags and the scan are not
changed, which is why a descriptor looked up while the bit was 1 holds
again once the bit is cleared.

Spare mapping
~~~~~~~~~~~~~

The patch is mapped by hand onto spares near the logic that it joins.
Instance names are release 3.0's, and the nets are those of release 3.0's
layout. A spare input leaves its tie only where it is used, and an unused
output stays open.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Island and distance
     - Function
   * - spare_046_flop
     - SDFHx1, RVT
     - 46, 4.6 um from u_regs.stream_enable
     - stores simplex. D comes from spare_046_nor1 in place of the tie.
       SE, SI and CLK are unchanged, so the flop stays in its scan chain on
       the ungated core tree.
   * - spare_046_nor0
     - NOR2
     - 46
     - NOR of the CONTROL write strobe and the flop's QN, which is
       simplex while no write is carried out
   * - spare_046_aoi
     - AOI21
     - 46
     - AOI of the write strobe and write data bit 1, with spare_046_nor0,
       which is the complement of simplex's next value
   * - spare_046_nor1
     - NOR2
     - 46
     - NOR of spare_046_aoi and the active-high core reset net, which
       drives the flop's D
   * - spare_046_inv0
     - INV
     - 46
     - the true value of simplex from the flop's QN, for the read-back
   * - spare_059_inv0, spare_059_aoi
     - INV, AOI21
     - 59, 19 um from u_regs.access_read_data[1]
     - OR of (CONTROL select and simplex) into bit 1 of the read data,
       ahead of the existing reset NOR of u_regs.access_read_data[1]
   * - spare_024_inv0
     - INV
     - 24, 5 um from u_release_gate.head_wait[0]
     - head_wait[0] from the wait flag's QN
   * - spare_024_nand0
     - NAND2
     - 24
     - NAND of spare_024_inv0 and the spare flop's QN, which is
       ~head_wait[0] | simplex. It replaces the wait flag's QN at the two
       gates of the head_release cone (remap21206 and remap39014).
   * - spare_024_oai
     - OAI21
     - 24
     - ~head_wait[0] | (pop allowed & simplex), from spare_024_inv0, the
       spare flop's QN and _049138_ (low while a head is present and its
       output register is free). It replaces the QN at the flag's own
       next-state gate (_094103_), whose kept term hw0 & ~reached was formed
       without the pop. A waiting head never left in release 3.0, and with
       simplex it can.

In all the patch uses one flip-flop, two NOR2, two AOI21, one OAI21, one
NAND2 and three inverters, in islands 24, 46 and 59. eco/patch.txt lists
every pin that moves and why. The next scan input keeps the wait flag's QN.
The first form of the patch left the next-state gate on the QN, and the
project's equivalence proof found it (runs/eco-2.rst).

Equivalence
~~~~~~~~~~~

The spare flop keeps its instance name, because a rename would count as a
removed and an added cell. It stores the RTL register's true value. Its D
is the next value of simplex, and its QN is the complement, as on every
scan flop of the kit, so a spare inverter gives the true value where it is
needed. The project's own proof pairs registers by name and stored
polarity. Before proving, it renames spare_046_flop in its copy of the
layout netlist to the name of the RTL register, so that the two pair by
name with the same stored polarity. The proof must be seen to fail once on
a patch that stores the complement. The sign-off's equivalence pairs
renamed registers by itself.

Timing
~~~~~~

The spare flop is clocked from the ungated core tree, while its D cone
starts at registers on gated clocks (the ring node's access registers),
with up to 47 ps of skew between the two at FF. No cell can be added, so
hold into the flop's D could be padded only with spare buffers and
inverters. The path from u_ring.access_write_data[1] through the three
gates of island 46 has 69 ps of hold at FF in a trial route, so no padding
is needed. The slack of the routed ECO is given in runs/eco-2.rst.

Only the patch's nets change their wiring, routed on the lower metals where
they can, away from the clock trunk's M6 and M7. Every other net keeps its
release 3.0 wiring, the clock nets first, because release 3.0's insertion
delay at SS is 378.9 ps, 1.1 ps under its limit, and the router otherwise
moves neighbouring wires and clock trunks. The clock nets' extracted
capacitance is compared before and after, and the number of nets whose
wiring changed is reported. The clock figures (insertion, skew, offsets,
port registers and clock-pin slew) must equal release 3.0's, or each
difference is explained.

Start, frozen check and masks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO starts from release 3.0's routed database, built by the flow from
the working tree. make stops unless that build's routed DEF and GDS have
the sums given in Maglic-CCE release 3.0, section Rebuilding (72bc643b...
and 308c49b9...). Equal figures do not prove an equal layout, and a rebuild
that differed would still pass the frozen check against itself.

The sign-off's frozen check compares the ECO layout with that database,
with keep = ports, pins, pin_order, outline, clock_tree, placement and
base_layers and no except list. cells_added, cells_removed, cells_moved and
cells_resized must all be 0, and nets_rerouted is reported. files.synth is
the resynthesized patched RTL.

For the hand-off, a per-layer comparison of release 3.0's GDS, the one whose
sum is checked at the start, with release 3.1's lists the layers that
differ, for the release note and the mask order. The frozen check remains
the judge of the base layers.

desc_out_ready
~~~~~~~~~~~~~~

On release 3.0 the paths from desc_out_ready have +20.1 ps of setup at
func/SS, against the 50 ps that release 2.0 set for them (Design review,
T4). The port's input buffer drives three branches, each with its own
chain of hold buffers that were inserted for hold at shift/FF:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold buffers
     - Setup at func/SS
     - Hold at shift/FF
   * - output_valid[0] and [1]
     - hold35368, hold35369, hold41369, then one inverter and an OA331
     - +20.8 / +25.2 ps
     - +36.7 ps
   * - output_popped
     - hold35552, hold35553, hold41018 after an AND3 and an OA21
     - +25.6 ps
     - +32.7 ps
   * - output_read
     - hold34751 to hold34753 and hold35732 on two inputs, hold41365 after
       the AO32
     - +36.1 ps
     - +36.5 ps

The figures are from the project's timer on release 3.0 with the sign-off's
parasitics, without the sign-off's 5% OCV. The worst hold path through each
of these buffers starts at desc_out_ready, so the trim of the ECO stage,
which budgets each endpoint's worst hold over all its paths, left them. The
budget here counts the desc_out_ready paths alone. One buffer of each
branch is bypassed by metal: its load moves onto its input net, it keeps
its input, and its output is left open. Each bypass gains 31 to 41 ps at
SS and costs 12 to 16 ps of hold at FF. The bypassed buffers are hold35369,
hold35553 and hold41365, and the port's own net keeps its wiring, because
a first try that bypassed hold35368 rerouted that net to 63 um and lost
18 ps on every branch. Hold must stay at 0 or more in every mode and
corner, with the 8 ps that the ECO stage's trim keeps, and setup must reach
at least 50 ps at func/SS. runs/eco-2.rst gives the routed figures.

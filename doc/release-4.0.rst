Maglic-CCE release 4.0
======================

Release 4.0 is a new layout (layout 16, build 16e) of the RTL with four
faults of release 3.1 mended. Release 3.1 was driven at its ports against
the requirements and the interface specification, and four faults were
found to be the design's (Design review, section Release 4.0). Two of them
let replication stop or let descriptors leave for records that the standby
never applied, so release 4.0 changes the mirror-link protocol as well:
the block can begin a new epoch without a core reset, and an
acknowledgment and a record each gain one bit. Simplex release, which
release 3.1 added as a metal-only ECO, is part of the RTL. Nothing else is
added. The block is still one flat hard block in ASAP7 at 1.35 GHz, with
release 3.0's outline, pins, floorplan, supply grid, spare plan and skew
schedule. The release's layout and record are those of commit fba3c94,
which sign-off run 3 of runs/signoff-16.rst judged from a clean checkout
beside the locked files with the release bars: "SIGNOFF PASS maglic_cce:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults".
Later commits add documents only.

What changed
------------

Replication after a mirror link restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A mirror forgets its epoch, not its copies, when its own link restarts,
and answers every good record that is not a start record with NAK 0 in
that record's epoch. Release 3.1 dropped each such NAK 0, because sequence
0 lay behind the acknowledged sequence, and resent the same records on
every timeout, so nothing was acknowledged again. In release 4.0 a NAK 0
of the current epoch, once the epoch's start is acknowledged, begins a new
epoch: the epoch advances by one, no line is cleared, and the first
unacknowledged record is resent as the new epoch's start record with the
new resume bit (header bit 52), which tells the mirror to keep its copies.
The NAK 0s still in flight carry the old epoch and are dropped.

Epochs that repeat
~~~~~~~~~~~~~~~~~~

The epoch is 8 bits, so after 256 core resets in which the mirror took no
start record it is the mirror's own again. Release 3.1's start record was
then a duplicate for the mirror, which answered with an ACK of its last
sequence, and the block could take that ACK for a record of its own. In
release 4.0 the mirror answers a start record that it takes as new with an
ACK that carries the new start bit (bit 4 of the acknowledgment). Until
that ACK is taken nothing else of the epoch is taken: a NAK 0 resends the
start record, and any other answer of the current epoch begins a new
epoch. The start bit is written only until the start is acknowledged, and
the mirror takes a start record whose sequence lies after its expected one
as a new start, so a mirror that waits after a NAK in the repeated epoch
cannot hold the start record back. The start record after a core reset
carries no resume bit, so the mirror clears its copies when it takes it.

The records in the log keep the epoch of their build. The send path writes
the current epoch and the start and resume bits into every record as it
leaves, and corrects its CRC for the changed bits (the CRC is affine in the
record), so every resend carries the current epoch. Maglic-CCE interface,
sections Records and sequence numbers, Epoch, Acknowledgments and Mirror,
and Protocol models give the rules.

Lookups ahead of later writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor covers only the host writes accepted before it. In release
3.1 a clean write of its line accepted after it could reach the bank's
state port ahead of its lookup, so the descriptor waited for that write's
record. In release 4.0 such a write waits at its bank until the lookup of
the descriptor is taken. The line compares are registered one cycle ahead,
so host_ready keeps its depth.

Reads at one per cycle
~~~~~~~~~~~~~~~~~~~~~~

The host port holds six read responses (four waiting entries and the two
output registers), against five in release 3.1, so reads alone are taken at
one per cycle instead of 0.838.

Tests
~~~~~

Each fault has a test in the project's testbench, run as a phase of the
cases run (``+test=cases +simplex +mends``) and on its own by ``make
mend-tests``, which also runs it with four banks and on release 3.1's RTL
(tests/release-3.1), where each must fail with its own line:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - On release 3.1's RTL
   * - replication stops after a mirror link restart
     - mirror_restart
     - 12 of 12 descriptors held 6,000 cycles after the loss of lock, 24
       records answered with NAK 0
   * - a repeated epoch is taken for a fresh one
     - epoch_alias
     - one write never acknowledged (3a), and a descriptor of line 500
       released while the mirror holds none of its writes (3b)
   * - a lookup waits for a later write's record
     - lookup_order
     - the descriptor of line 885 presented 735 cycles after its handshake,
       and 10 of 10 descriptors held with stream enable at 0
   * - reads at five in six cycles
     - read_rate
     - 600 reads taken in 717 cycles

The testbench's mirror peer follows the new rules, and the message model
holds a mirror that loses its epoch and core resets that take no start
record (Protocol models).

Layout
------

Layout 16 is built by the flow of layout 15 with three changes to the ECO
stage (runs/layout-16.rst). A macro clock chain keeps its last delay
buffer, which the retune makes SLVT instead of taking it off, so a gate's
clock pin never lands on a tap's net, where one had read 170 ps of slew.
The cone of desc_out_ready is held against every repair, which keeps the
port's paths at +98.4 ps of setup at func/SS, over the 50 ps of design
review T4 that release 3.0 missed and release 3.1 met by its ECO. A
register gate whose flip-flops come within 4 ps of the 380 ps insertion
limit loses its balance delay buffer, which took the streamer's record
gate from 386.4 ps to 372.4 ps.

Targets and results
-------------------

Release 4.0's figures are from sign-off run 3 of runs/signoff-16.rst and
the project's own checks in the same clean checkout, release 3.1's from
its run 1 of runs/signoff-eco2.rst.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 3.1
     - Release 4.0
   * - setup, both modes, SS with 5% OCV
     - \>= 0
     - +10.1 ps (func/SS)
     - +36.6 ps (func/SS, desc_in_valid)
   * - hold, both modes, SS with OCV and FF
     - \>= 0
     - +8.4 ps (FF)
     - +6.8 ps (FF)
   * - clock-gate enable setup and hold
     - \>= 0
     - +46.4 ps and +54.6 ps
     - +66.9 ps and +47.4 ps
   * - port budgets
     - host 300, descriptors 370, link 450, ring 2,000 ps
     - 24 of 24 items
     - 24 of 24 items
   * - setup from desc_out_ready at func/SS (release 2.0's bar)
     - \>= 50 ps
     - +54.8 ps
     - +98.4 ps (hold at shift/FF +8.9 ps)
   * - core_clk insertion delay at SS
     - <= 380 ps
     - 378.9 ps
     - 372.2 ps
   * - skew among core flip-flops, SS, TT, FF
     - <= 60 ps
     - 51.1, 47.6, 47.0 ps
     - 40.5, 42.8, 51.1 ps
   * - macro clock pins against the skew schedule at SS
     - within 15 ps
     - 7.7 ps
     - 8.4 ps
   * - registers on port paths from their clock's mean arrival
     - <= 37.0 ps (core_clk)
     - 19.2 ps
     - 19.4 ps (core_clk, FF)
   * - clock-pin slew at TT
     - <= 60 ps
     - 29.1 ps
     - 27.6 ps
   * - hold buffers, share of standard-cell area
     - < 7%
     - 6.56%
     - 5.89% without the spares
   * - SLVT share of cells
     - <= 25%
     - 17.63%
     - 20.66% without the spares
   * - static IR drop per rail
     - <= 3%
     - 1.796%, 1.641%
     - 2.182%, 1.439%
   * - power on the sustained workload (goal)
     - <= 246.7 mW
     - 169.99 mW
     - 170.83 mW
   * - utilization of the frozen outline's core
     - 63% at the floorplan
     - 60.6%, 65.5% routed
     - 61.0%, 66.2% routed
   * - record interval, host accesses, dirty writes, lookup wait (goals)
     - 5.0, 0.876, 1.0, 34
     - 4.999, 0.882, 1.000, 29
     - 4.999, 0.882, 1.000, 29
   * - reads alone
     - one per cycle
     - 0.838
     - 1.000
   * - DRC and LVS
     - clean
     - both pass
     - both pass
   * - equivalence with the RTL
     - proved
     - proved
     - proved by the sign-off and by the project's own proof
   * - mutants, all and control
     - 85% and 70%
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (control 96 survives)
   * - testbench on the RTL and both netlists
     - every run
     - 19 of 19, 24 of 24
     - 19 of 19, 24 of 24, the four fault phases in the cases run
   * - scan flush and four-state reset check
     - pass
     - pass
     - pass (40 chains, lengths 107 to 508; RTL and netlist)
   * - spare cells
     - about 1%, within 30 um, fixed, own ties
     - 10 in use, one reach of 30.6 um
     - 1,443 in 111 islands, none in use, farthest 25.0 um
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS (run 3, --release, clean checkout, 29 passed)

Rebuilding
----------

From a clean checkout of the release commit, beside the locked files, with
the installed tools listed in Tools, section Versions, and the sign-off
command::

    make signoff SIGNOFF_ARGS=--release
    make handoff

builds the layout from the RTL, runs the whole sign-off of
signoff/maglic_cce.toml and the project's own checks, and writes the
hand-off views into build/handoff.

The clean checkout built the layout from the RTL, and its routed DEF and
GDS equal the working build's byte for byte. The sha256 sums of the hand-off views, from ``make
handoff`` in the clean checkout of run 3 after its sign-off, are::

   9e90454af3f0f112adf19a878e2d9f73dc2e4c10b8f1dbb7f6159f285b1fba7a  maglic_cce.def
   7f028ac9b56f8d7834156da9d3329cc49859a542064f91f9d87bc11eaca1ce1a  maglic_cce.gds
   87d58d1a28e6e111c742603491bb4d0001f8fecdfc79bcecaa95cf737788408c  maglic_cce.lef
   05262835f18ccf44aff02af9c02e0d24458333e1c414835437280708a07b871f  maglic_cce.v
   2833fac386313cdc09a0762645e5fd7b61b149fbb498f726cb541ac0458b5b99  maglic_cce_ss.lib
   0d96be245ba38891f3c8c86fae48044656b1e9ce2ea694c9618ef51f88aba4c8  maglic_cce_tt.lib
   8943c3c32c2edb34dd7ff0bf5b8a812cf4cf38e593f784e49c0faf92091bd521  maglic_cce_ff.lib
   a8b7859599e2d2dc64ef43753df2e60ef508b8dfb8ef78566ad4777bf0447454  maglic_cce_func.sdc
   7d603ef3b3b3fdb5bf2a0bb7d5eead2fe14a6870cd07ea76121a42964544d5aa  maglic_cce_shift.sdc
   b00c19251f8a9112335414ad94f1eb4f93ee65ce8756a97d35e8bebd0ac77921  maglic_cce.spef
   595e5d0da8586c2a0ec967dce9dc6ebdb3cc6e754db33446d53da50dc24c1f3d  scan_chains.txt

The SPEF's header carries the date of its extraction, so a rebuild gives
another sum for it.

Earlier releases
----------------

Release 3.1 stays signed off from commit 5e8b0f0 (and, with release 3.0,
from commit 477aa14), release 3.0 from b1121af and release 2.0 from
4ecc16f, each by ``make signoff SIGNOFF_ARGS=--release`` or the command
that its release note gives, on a clean checkout of that commit. The ECO of
release 3.1 (eco/, flow/spare_patch.tcl, signoff/maglic_cce_eco2.toml)
applies to release 3.0's rtl/ and tb/, so it runs from commit 683df7b and
no longer from main.

Known limits
------------

- The testbench's mirror peer does not take a start record that lies
  after its expected sequence in its own epoch as a new start, and does
  not answer a duplicate while it waits after a NAK. No run reaches either
  case; the message model and the Python model hold both rules.
- The 34-cycle lookup bound was not derived again for a covered write that
  itself waits behind an earlier descriptor's lookup of its line; the
  lookup run's worst wait is 29 cycles.
- The hotline run assumes two banks and fails with four; the other runs and
  the four fault tests pass with four.
- Release 3.1's other limits stand where they concern the function
  (README, Known weaknesses): the simplex phase's loose timing and the
  simplex bit cleared while the standby is lost. Its ECO's limits (ten
  masks, spare reaches) do not apply to a new layout.

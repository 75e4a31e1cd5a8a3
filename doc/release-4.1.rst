Maglic-CCE release 4.1
======================

Release 4.1 is a new layout (layout 17, build 17b) of the RTL with one
fault of release 4.0 mended. Release 4.0 was driven at its ports against
the requirements and the interface specification, and a copy of a start
record that reached the mirror after the mirror's link restarted was found
to lose lines that the block counted as acknowledged and to stop
replication (Design review, section Release 4.1). Nothing else is added.
The block is still one flat hard block in ASAP7 at 1.35 GHz, with release
3.0's outline, pins, floorplan, supply grid, spare plan and skew schedule.
The release's layout and record are those of commit c352b54, which
sign-off run 3 of runs/signoff-17.rst judged from a clean checkout beside
the locked files with the release bars: "SIGNOFF PASS maglic_cce:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults".
Later commits add documents and the protocol models only.

What changed
------------

One copy of each start record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 sent the start record of an epoch again, in the same epoch, on
a timeout, at the end of a link_tx or link_rx reset and on a NAK 0 before
the start ACK. A loss of lock on the forward link alone resets the block's
link_tx side and restarts the mirror's link, while the return link keeps
the mirror's answers to the records already taken. The copy sent at the
end of the link_tx reset then reached a mirror without an epoch, which took
it as a new start, cleared its copies (or, in a resumed epoch, went back to
the start sequence) and waited after a damaged copy of the next record,
while the block took the answers to the original records, retired them and
released their descriptors.

In release 4.1 an epoch sends its start record at most once. Before the
start ACK, every answer of the current epoch but the start ACK, a NAK 0
included, begins a new epoch, and so do a timeout and the end of a link
reset once the start record has been read from the log for sending. The
new epoch keeps the start sequence and the resume bit of the one it
replaces, and the answers checked against the replaced epoch are dropped.
A start ACK therefore answers the epoch's only copy, and a copy that
arrives late carries an epoch whose answers the block no longer takes. The
mirror's rules are unchanged. Maglic-CCE interface, sections Epoch and
Acknowledgments, and Protocol models give the rules.

Tests
~~~~~

The fault has two tests in the project's testbench, run as phases of the
cases run (``+test=cases +simplex +mends``) and on their own by ``make
mend-tests``, which also runs them with four banks and on release 4.0's RTL
(tests/release-4.0), where each must fail with its own lines:

.. list-table::
   :header-rows: 1

   * - Test
     - Case
     - On release 4.0's RTL
   * - start_copy
     - forward-only loss of lock right after records 0 to 3 leave, answers
       40 link_rx_clk cycles behind, the first resent record after the
       start damaged
     - ACKED_SEQ reads 3 and the descriptor of line 884 leaves while the
       mirror holds none of lines 884, 105 and 326, then 4 descriptors held
       6,000 cycles with the mirror waiting for record 1
   * - start_copy_resume
     - the same at the start of an epoch begun with resume at record 20
     - 4 descriptors held 6,000 cycles, the mirror waiting for record 21
       while ACKED_SEQ reads 23

The testbench's model of the block follows the new rules, and its mirror
peer gains a return link whose answers survive a restart of the mirror's
link. The message model lets the link keep records and acknowledgments
through a restart of the mirror's link and lets either direction lose lock
alone (Protocol models).

Layout
------

Layout 17 is built by the flow of layout 16 with one change to the ECO
stage (runs/layout-17.rst). The hold repair ahead of routing had sized the
desc_out_ready port buffer down to a hold cell, which left the port's paths
+46.9 ps of setup at func/SS, under the 50 ps of design review T4. The ECO
stage now sizes such a buffer back up to the fastest cell with which every
path through it keeps 8 ps of hold (BUFx2 SLVT), which gives +77.4 ps on
the flow's extraction and +76.5 ps at sign-off.

Targets and results
-------------------

Release 4.1's figures are from sign-off run 3 of runs/signoff-17.rst and
the project's own checks in the same clean checkout, release 4.0's from its
run 3 of runs/signoff-16.rst.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 4.0
     - Release 4.1
   * - setup, both modes, SS with 5% OCV
     - \>= 0
     - +36.6 ps (func/SS)
     - +13.9 ps (func/SS, desc_in_valid)
   * - hold, both modes, SS with OCV and FF
     - \>= 0
     - +6.8 ps (FF)
     - +5.9 ps (FF)
   * - clock-gate enable setup and hold
     - \>= 0
     - +66.9 ps and +47.4 ps
     - +60.3 ps and +66.1 ps
   * - port budgets
     - host 300, descriptors 370, link 450, ring 2,000 ps
     - 24 of 24 items
     - 24 of 24 items
   * - setup from desc_out_ready at func/SS (release 2.0's bar)
     - \>= 50 ps
     - +98.4 ps
     - +76.5 ps (hold at shift/FF +9.1 ps)
   * - core_clk insertion delay at SS
     - <= 380 ps
     - 372.2 ps
     - 348.6 ps
   * - skew among core flip-flops, SS, TT, FF
     - <= 60 ps
     - 40.5, 42.8, 51.1 ps
     - 33.2, 27.0, 31.1 ps
   * - macro clock pins against the skew schedule at SS
     - within 15 ps
     - 8.4 ps
     - 7.8 ps
   * - registers on port paths from their clock's mean arrival
     - <= 37.0 ps (core_clk)
     - 19.4 ps
     - 16.1 ps (core_clk, SS)
   * - clock-pin slew at TT
     - <= 60 ps
     - 27.6 ps
     - 27.9 ps
   * - hold buffers, share of standard-cell area
     - < 7%
     - 5.89%
     - 5.28% without the spares
   * - SLVT share of cells
     - <= 25%
     - 20.66%
     - 18.03% without the spares
   * - static IR drop per rail
     - <= 3%
     - 2.182%, 1.439%
     - 1.753%, 1.843%
   * - power on the sustained workload (goal)
     - <= 246.7 mW
     - 170.83 mW
     - 170.57 mW
   * - utilization of the frozen outline's core
     - 63% at the floorplan
     - 61.0%, 66.2% routed
     - 61.0%, 66.0% routed
   * - record interval, host accesses, dirty writes, lookup wait (goals)
     - 5.0, 0.876, 1.0, 34
     - 4.999, 0.882, 1.000, 29
     - 4.999, 0.882, 1.000, 29
   * - reads alone
     - one per cycle
     - 1.000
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
     - 30 of 30, 19 of 20 (control 97, the same stale-slot guard, survives)
   * - testbench on the RTL and both netlists
     - every run
     - 19 of 19, 24 of 24
     - 19 of 19, 24 of 24, the six fault phases in the cases run
   * - message model
     - no error
     - no error, restarts that empty the link
     - no error in four runs with a link that keeps records and
       acknowledgments through a restart of the mirror's link
   * - scan flush and four-state reset check
     - pass
     - pass
     - pass (40 chains, lengths 107 to 513; RTL and netlist)
   * - spare cells
     - about 1%, within 30 um, fixed, own ties
     - 1,443 in 111 islands, farthest 25.0 um
     - 1,443 in 111 islands, none in use, farthest 24.7 um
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
GDS equal the working build's byte for byte. The sha256 sums of the
hand-off views, from ``make handoff`` in the clean checkout of run 3 after
its sign-off, are::

   df6dfa2bcfbf22f6a10b67b98f40d10cc58fea91d6a5fcd0c7c93585b40793c2  maglic_cce.def
   169eab2ec4a52bc563f5d1904a40b2aa9e6785a509275490aa9fa059fb67e5e9  maglic_cce.gds
   87d58d1a28e6e111c742603491bb4d0001f8fecdfc79bcecaa95cf737788408c  maglic_cce.lef
   137fcaca953805a70c682d0864c9463c066b8b1351e4b01208dfa956ce858c2b  maglic_cce.v
   5baf335e209759e618d64f89014c404b4affece394d59186c0fefe120b29f5d3  maglic_cce_ss.lib
   42e70e0eb762661dfe410b0e7b3721575bac22d124d9df9f9a59071daabd93a9  maglic_cce_tt.lib
   7c1a8fe783b297f3145af07172b3cdcbba3fca6254c76434cb49e6606eb5f412  maglic_cce_ff.lib
   ce2107cab4df895267c5958f010a5ec246af48265458e14372332e6ab04d8dee  maglic_cce_func.sdc
   146f5a9af5ff909bc65480f52fe9af12d7844b00c737dfd34ba8af7c8ca63973  maglic_cce_shift.sdc
   b622b4c4006c0458129bf7fe5fe56e7dec1dfb2d837e9ad849cd1e4092cee37c  maglic_cce.spef
   681427ffbbccc99a89ecad191a72bedc8a8f2a8577c1d3e907800098a35195c8  scan_chains.txt

The SPEF's header carries the date of its extraction, so a rebuild gives
another sum for it. The LEF equals release 4.0's.

Earlier releases
----------------

Release 4.0 stays signed off from commit fba3c94, release 3.1 from commit
5e8b0f0 (and, with release 3.0, from commit 477aa14), release 3.0 from
b1121af and release 2.0 from 4ecc16f, each by ``make signoff
SIGNOFF_ARGS=--release`` or the command that its release note gives, on a
clean checkout of that commit. The ECO of release 3.1 (eco/,
flow/spare_patch.tcl, signoff/maglic_cce_eco2.toml) applies to release
3.0's rtl/ and tb/, so it runs from commit 683df7b and no longer from main.

Known limits
------------

- The testbench's mirror peer does not take a start record that lies
  after its expected sequence in its own epoch as a new start, and does
  not answer a duplicate while it waits after a NAK. No run reaches either
  case. The message model and the Python model hold both rules.
- Around a timeout or a link reset before the start ACK the testbench's
  model accepts either outcome, and the start_copy tests rest on the start
  ACK arriving after the link_tx reset ends (README, Known weaknesses).
- The 34-cycle lookup bound was not derived again for a covered write that
  itself waits behind an earlier descriptor's lookup of its line. The
  lookup run's worst wait is 29 cycles.
- The hotline run assumes two banks and fails with four. The other runs
  and the six fault tests pass with four.
- Release 3.1's other limits stand where they concern the function
  (README, Known weaknesses): the simplex phase's loose timing and the
  simplex bit cleared while the standby is lost.

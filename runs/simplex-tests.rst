Release 3.1: the simplex tests
==============================

Release 3.1 adds bit 1 of CONTROL, simplex release. It is 0 after a core
reset, kept across a ring reset, written by every CONTROL write and read back
on bit 1. While it is 1 the release gate lets a descriptor leave as soon as its
lookup is done, as a descriptor of a clean line does, in arrival order. A
descriptor that waits only for its acknowledgment when the write takes effect
leaves as if that acknowledgment had been registered in that cycle. Once the
bit is 0 again, every descriptor still in the gate waits for its
acknowledgment, those looked up while it was 1 included. The RTL change is
eco/rtl.patch, and the bench change is eco/tb.patch, which adds the phase
below to the directed bench top. Both are applied to copies under
build/eco2/src by ``make eco-sources``.

The simplex phase
-----------------

The locked testbench fails any descriptor that leaves before the serial that
covers it is acknowledged, and the sign-off bench already has its twelve runs.
The phase therefore joins the cases run as ``+test=cases +simplex`` and
leaves the aging run alone. Power-up makes six register accesses. The sixth,
a read of ACKED_SEQ, is taken off the ring master's queue when it is posted
and put back when the phase ends, so the cases test has not started while
the phase runs. The read is posted at a ring edge, at which the ring master
may already have raised ring_in_valid for it, so the phase lowers valid again
before the next edge samples it. The phase ends with a core reset, so the
read finds the block as a reset leaves it. Acknowledgments are withheld for
the whole phase, as when the standby DPU is lost, and only the phase's own
ACK flits are sent.

While the bit is 1, or its write is on its way, the directed top marks every
descriptor in the testbench's expectation as covered in each cycle and keeps
its requirement. When a clearing write has been answered, the requirements
come back for every descriptor still waiting. The locked monitor's order
check and release bound then time every release, and it fails any descriptor
that leaves early.

.. list-table::
   :header-rows: 1

   * - Step
     - Checks
   * - after power-up
     - CONTROL reads 1, and still reads 1 after a write of 3 to ID. A
       descriptor of a clean line sets the reference time from handshake to
       release (9 cycles).
   * - set with descriptors waiting
     - 12 descriptors of written, unacknowledged lines wait. Once the bit is
       set they leave in order, the first within 5 + 12 cycles of the write
       and each later one within 5 cycles of the one before. CONTROL reads 3.
   * - new descriptors
     - Descriptors of four unacknowledged lines and of one line rewritten
       before its record leave exactly as late as the clean line's did.
   * - bits apart
     - A clearing write to RECORDS leaves the bit at 1, and writes of 2 and 3
       to CONTROL read back as 2 and 3.
   * - cleared behind desc_out_ready
     - Six descriptors are looked up with the bit set while desc_out_ready is
       low. After the clearing write only the two in the gate's output
       registers (Maglic-CCE plan, section Release latency) leave, and the
       other four wait for their ACK.
   * - set and cleared beside lookups
     - 40 descriptors are taken back to back across the setting write, and
       40 more across the clearing write. All of the first leave, and of the
       second those looked up after the write wait for their ACK.
   * - set beside acknowledgments
     - In two trials 16 descriptors wait and their ACKs arrive one per
       link_rx cycle. The bit is set after the first ACK (the second in the
       second trial), and every descriptor leaves in order, by its ACK or by
       the bit.
   * - set with the queue full
     - 256 descriptors wait with desc_in_ready low. After the write they
       leave in order, desc_in_ready is high two cycles after the first
       transfer, and the four descriptors held at the port follow.
   * - ring reset
     - A ring reset keeps the bit at 1, and a new descriptor still leaves as
       the clean line's did.
   * - write cut by a ring reset
     - A CONTROL write that changes the bit is cut by a ring reset 0 to 5
       ring cycles after it is posted. It is carried out or dropped whole, and
       a new descriptor leaves or waits as CONTROL then reads.
   * - core reset
     - A reset of the minimum 24 cycles clears the bit, and a descriptor of
       an unacknowledged line waits again.
   * - write during a core reset
     - A write of 3 during a 160-cycle core reset is answered with the error
       bit and not carried out.

The bench sees the ring and not the core cycle in which the node's access is
performed, so a write is timed from the core cycle after the node has taken
its data word, the earliest cycle in which it can take effect. The first
release is allowed 5 cycles plus the testbench's 12-cycle crossing allowance
from there, the same allowance that an acknowledgment gets. In the runs
below the first release of a group came at most 8 or 9 cycles after that
point, and the probe described next put the write's effect 6 cycles after
it.

The edge cases are placed by timing, as far as the bench can place them. A
temporary probe of the register and the release gate, on the RTL in the
simulator and not kept, showed that in this run the setting write took effect
in the same cycle as a lookup response (back-to-back step), as a change of
the acknowledged sequence (both trials of the acknowledgment step) and as a
head release into an output register, the clearing write in the same cycle
as a lookup response and a desc_out transfer, the setting write with 256
descriptors reserved, and two of the cut writes while ring_rst_n was low.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run of the cases test
     - Without the phase
     - With the phase
   * - simulated time
     - 3,311 ns
     - 7,339 ns (the phase 4,028 ns, about 1,000 ring cycles of the 1,800
       that the held read allows)
   * - Verilator, RTL (the sign-off's bench build)
     - 0.08 s
     - 0.14 to 0.15 s
   * - simulator, RTL, with its compile
     - 0.37 s
     - 0.48 s
   * - Verilator, synthesized netlist (build 5 min 16 s)
     - 0.64 s
     - 1.25 s
   * - simulator, synthesized netlist, with its compile
     - 3.8 s
     - 5.1 s

The phase adds about 0.07 s to the sign-off's bench. Two sign-off bench runs
one after the other (``--only bench -j 3``) took 41 s for release 3.0 and
42 s for release 3.1, against the bench's 40 s, and the difference is within
what the machine's load moves from run to run. At gate level it adds about
0.6 s to each run of the cases test, or about 5 s for the sign-off's four
starts on each of two netlists, well under a minute.

Results
-------

.. list-table::
   :header-rows: 1

   * - Design
     - Target
     - Result
   * - patched RTL, simulator
     - ``make simplex``
     - passes
   * - patched RTL, Verilator
     - ``make simplex-verilator``
     - passes
   * - synthesized patched RTL (files.synth), simulator
     - ``make simplex-gates``
     - passes
   * - synthesized patched RTL, Verilator
     - by hand, from all ones and three random starts
     - passes
   * - release 3.0's RTL
     - ``make simplex-release``
     - fails as it must
   * - release 3.1's ECO netlist
     - ``make simplex-gates SIMPLEX_NETLIST=build/eco2/layout/maglic_cce.v``
     - not run, the netlist does not exist yet

On release 3.0's RTL the first failing line is the one that the target
expects::

   BENCH FAIL simplex at 599.226 ns: waiting descriptors after bit 1 was set: descriptor 1 of 12 not released 17 cycles after the write was taken

Mutants of the new logic
------------------------

``make simplex-mutants`` applies each mutant to a copy of the patched RTL and
runs the phase in the simulator. A mutant is caught only by a BENCH FAIL line,
so a copy that does not compile is not counted as caught.

.. list-table::
   :header-rows: 1

   * - Mutant
     - First failing line
   * - bit stuck at 0
     - waiting descriptors after bit 1 was set: descriptor 1 of 12 not
       released 17 cycles after the write was taken
   * - bit stuck at 1
     - CONTROL after power-up: register 01 reads 00000003
   * - reset lost
     - CONTROL after a core reset: register 01 reads 00000003
   * - load enable on every register write
     - CONTROL after a write to ID: register 01 reads 00000003
   * - read-back lost
     - CONTROL with bit 1 set: register 01 reads 00000001
   * - release term removed
     - as for the bit stuck at 0

The load-enable mutant survived the first version of the phase, which wrote
no other register, and the writes to ID and RECORDS were added for it.
``make simplex-mutants-bad`` gives the same check a mutant that rewrites the
release term by De Morgan's law. The check reports it surviving and fails, as
it must.

Sign-off
--------

``signoff run signoff/maglic_cce_eco2.toml --only
lock,design,bench,coverage,mutants -j 3 --out build/signoff/eco2_function``,
after ``make eco-sources``, passed every group it ran::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  coverage     4 of 4 items passed, 142 s
   PASS  bench        19 of 19 items passed, 144 s
   PASS  mutants      2 of 2 items passed, 678 s
         note: survivor 96 (control): build/eco2/src/rtl/cce_release_gate.sv:324: 'write_pointer == read_address' stuck at 1 in 'write & (write_pointer == read_address)', in the logic of u_release_gate.scan_stale

.. list-table::
   :header-rows: 1

   * - Bar
     - Release 3.0
     - Release 3.1, patched RTL
   * - mutants, all modules (at least 85%)
     - 29 of 30
     - 30 of 30 (3 proved equivalent, 1 set aside)
   * - mutants, control logic (at least 70%)
     - 19 of 20
     - 19 of 20 (1 set aside)
   * - coverage of lines and branches (at least 90%)
     - passes
     - passes, 1 of 682 points left out by the configuration's exclusion

No mutant of this draw lies in the new logic, and the sign-off names the
cases run with the phase as the catching run for 32 of them. The one survivor is the stale-slot
guard of the release gate's scan, which also survived release 3.0's draw.
No sequence at the ports is known to tell it apart, and the release gate's
window proof covers it, so no test was added for it. gatesim was not run,
because the ECO's final netlist does not exist yet.

Not checked
-----------

- The 5-cycle bound from the write taking effect is not checked exactly,
  because the core cycle of a ring access is not seen at the ports. The
  first release may come up to 17 cycles after the node takes the write, 11
  after the write took effect in the probed run, so a gate up to 6 cycles
  slower than the interface allows would pass.
- The step that clears the bit behind desc_out_ready lets two descriptors
  leave, because the plan's gate has two output registers. The interface
  does not state that number.
- The phase relies on internals of the locked testbench: its ring queue, the
  six register accesses of power-up, and its expectation queue of
  descriptors.
- The edge cases rest on the block's present latencies. A change of the ring
  node or the release gate could move them off their cycles without a
  failure. The probe that showed them was run once, on the RTL.
- The mutants are run from one random start (seed 1). The reset mutant is
  caught after power-up or after the core reset, whichever start value it
  gets.
- The ECO's final netlist is not run.

ECO 1: host writes to dirty lines
=================================

Release 1.1 changes one term of the bank's arbitration. Release 1.0 holds back
every host write while the bank's write-back buffer is nearly full or a retire
is urgent. Maglic-CCE interface, section Host port, holds back only writes to
clean lines, because a write to a dirty line takes no state slot and no buffer
entry. The change is made as an ECO on the release 1.0 routed database
(layout 13, DEF sha256 5eaf6724...), with rtl/ and tb/ left as locked.

The patch
---------

eco/rtl.patch replaces ``host_write`` by ``host_clean`` in the hold-back term
of ``host_ready`` in the bank. ``host_clean`` already exists, so the change
needs no new register. eco/tb.patch adds a phase to the hotline run. The peer
withholds acknowledgments until 256 records of bank 0 wait, streaming is
switched off with eight lines of bank 0 left dirty, and one acknowledgment
then starts the retire walk, whose retires stay urgent while half the log
waits. Runs of 16 writes to fresh clean lines, which fill the buffer, alternate
with runs of 16 writes to the dirty lines. At the ports, a write to a dirty
line must be taken in the cycle after the write before it from the fifth write
of its run on, and no two writes to clean lines may be taken in consecutive
cycles from the twelfth on. Every line is read back and the records are
checked by the existing scoreboard.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0 RTL
     - Patched RTL
   * - hotline, directed phase
     - fails (line below)
     - passes
   * - FIGURE dirty_writes_per_cycle
     - 0.571
     - 1.000
   * - FIGURE host_accesses_per_cycle (workload)
     - 0.876
     - 0.880
   * - FIGURE cycles_per_line (workload)
     - 4.999
     - 4.999

The failing line on the release 1.0 RTL, from ``make eco-bench-release``,
which CI runs and which fails if the run passes::

   BENCH FAIL hotline at 13699.617 ns: 35 of 60 writes to dirty lines of bank 0
   were held back beside a full write-back buffer and urgent retires, first line
   994 taken 4 cycles after the write before it, at 13446.297 ns

On the patched copies, the sign-off's lock, design, bench, coverage and
mutant checks pass (build/signoff/eco1_function): 12 runs and 19 of 19 bench
items, coverage as in release 1.0, mutants 29 of 30 and 19 of 20, and the
goals' figures bench_host_accesses_per_cycle 0.88 and
bench_dirty_writes_per_cycle 1. Both protocol models pass unchanged
(``make model``). In the simulator the core_reset run of the patched RTL
fails one check of the testbench's own (a release-gate lookup waited 45
cycles behind a stream of clean writes, where the testbench allows 32); it
passes in Verilator and with seeds 1 to 16, and the specification states no
lookup bound. This is listed as a miss.

Metal-only or not
-----------------

Release 1.0 has no spare cells, so no patch that needs a cell can be made in
metal alone. Every form of the patch tried below needs new cells: the one
that was built adds 26 cells and removes none (section Third patch), so the
ECO places and routes new cells and is not metal-only.

First patch: nets paired by simulated values
--------------------------------------------

The first form of flow/eco_patch.py paired nets of the release layout with
nets of the resynthesized netlist by their values on random words, and
replaced six layout nets by copies of new logic: 12 cells added, 18 removed.
With three rounds of repair the ECO layout reached setup +10.3 ps and hold
+1.0 ps on its own extraction, with no router violation, but the repair
resized 6,737 cells and moved 685. The sign-off's frozen check then passed
ports, pins, pin order, outline and clock tree and failed placement on the
moved cells. The equivalence checker failed it::

   Verdict: NOT-EQUIVALENT (exit 1)
   the designs differ at u_dirty_queue.u_ring0.u_macro.wdata_in[60] in frame 536

The cause is the pairing. A change that needs a rare condition, such as the
dirty flag of one line, which changes only when the host index selects that
line, looks like the old value on random words. A check of the patched layout
on a second set of words showed it at once (for example the next value of
``g_bank[0].u_bank.dirty[113]`` paired with its own old input net). Biased
words and a second confirming set narrowed the pairs but did not remove such
cases, so the method was dropped.

Second patch: cone copy back to named sources
---------------------------------------------

The patch now copies the whole input cone of every register whose next value
changed, back to the registers, macros and input buffers that both netlists
name alike, and pairs no net by value. Registers are found changed by
simulation, every bit of a vector goes with a changed bit, and a check on
fresh words adds any register that it finds still different and makes the
patch again. On the release 1.0 layout this gives 10,574 cells added and
14,379 removed for 3,136 register inputs (the host port's request queue,
the banks' dirty flags and the arbitration registers), and the second
attempt's check on fresh words finds no difference at 19,557 endpoints. The
patch is correct by construction up to the register set, but it replaces the
release logic of those cones, which the release layout had sized and
buffered, with logic that synthesis mapped without the layout. Its layout did
not close (section Result of the cone copy), and the method was dropped.

Third patch: the terms that the change reaches
----------------------------------------------

The patch that was built changes the release layout's own logic only where
the RTL change reaches it. flow/eco_patch.py computes, on random words of
the registers that both netlists name alike, the release 1.0 terms that the
change touches in each bank: the hold-back term ``host_write & (nearly_full |
retire_urgent)``, ``host_ready``, the grant (``host_valid & host_ready``),
the grant of a write, and the host port's ``bank_ready`` and pop. A layout
net that carries one of these terms, or its complement, on every word is a
patch point, and each first such net on the way from the registers takes the
term's change; those behind it follow. With ``S = sweep_done &
~stream_valid`` and ``dirty = advanced ? ~next_clean : ~stay_clean``, the new
``host_ready`` is the old one OR'd with ``S & dirty`` (where S holds and the
line is dirty the new term is 1, elsewhere the two agree), a grant is OR'd
with the grant of that term, and the hold-back term is AND'ed with
``~dirty``. The added parts are built from register outputs.

On the release 1.0 layout the terms lie on 133 nets (79 of them the pop and
its buffer tree, 47 the write grants), and six are first on their way::

   endpoints: 19557 compared, 2205 changed
   patch point _024619_: hold_back[0] complement, driven by OAI21x1_ASAP7_75t_SL
   patch point _024620_: host_ready[0], driven by O2A1O1Ixp33_ASAP7_75t_SL
   patch point _025199_: hold_back[1], driven by AO32x1_ASAP7_75t_R
   patch point _025200_: host_ready[1] complement, driven by OAI221xp5_ASAP7_75t_SL
   patch point _025203_: write_grant[1], driven by AND2x4_ASAP7_75t_SL
   patch point net25722: host_grant[1], driven by AOI21xp5_ASAP7_75t_SL
   check on fresh words, set 1: 19557 endpoints, 0 differ
   ...
   check on fresh words, set 8: 19557 endpoints, 0 differ
   cells added: 26
   cells removed: 0

The patch adds 26 cells (an OR2 or AND2 at each patch point, the added parts,
and inverters where a register gives only the other polarity) and removes
none. The layout netlist with the patch must equal the synthesized patched
netlist at all 19,557 register, macro and port endpoints on eight sets of
fresh words, or the script fails. It was seen to fail while the method was
written: with only the ``host_ready`` points, 2,219 endpoints differed (the
pop also takes bank 1's grant on a net of its own), and with the grants
added, 115 differed (bank 0's dirty flags take the hold-back term directly).
A pairing by values is no proof, as the first patch showed, so the check
that stands is the equivalence proof of the ECO layout against the patched
RTL, which passes (section Result). One weakness is left in the patch: for
bank 0's hold-back term the script builds ``~dirty`` by an inverter and then
inverts it again, so two inverters stand in series on a branch from the
registers; they are correct and were not removed.

ECO stage
---------

flow/functional_eco.tcl reads the release routed database and the release
extraction, removes fill, applies the patch, places each new cell at the mean
of the placed cells on its nets, and legalizes with every unchanged release
cell held. Each repair round then repairs setup with the release's guard band
of 10 ps and hold, without cell moves, logic rebuilds, buffer removal or
clock-tree changes, legalizes new and resized cells only, routes every net
whose pins, cells or places changed, routes again the nets that the router
reports, and restores fill and supply connections. Rounds repeat on extracted
parasitics until setup reaches the guard band and hold is met, eight rounds
at most. The stage writes the cells it removed and the release cells that
moved, and scripts/eco_except.py writes them into the frozen table's except
list.

Result of the cone copy
-----------------------

The cone-copy ECO routes clean but does not close timing. The run of the
stage at commit f6c6878, whose limit was four rounds, gave the figures below
(the flow's own extraction, func and shift modes at SS and FF). The limit was
then raised to seven repair rounds after the first.

.. list-table::
   :header-rows: 1

   * - After
     - Setup
     - Hold
     - Router violations
   * - release 1.0 (eco stage of layout 13)
     - +10.7 ps
     - +2.1 ps
     - 0
   * - round 1 (repair on the release extraction)
     - -336.5 ps
     - -10.9 ps
     - 0 after two reroutes
   * - round 2
     - -88.7 ps
     - -11.2 ps
     - 0
   * - round 3
     - -96.1 ps
     - -3.3 ps
     - 0
   * - round 4
     - -34.9 ps, TNS -4.6 ns
     - -0.7 ps (scan_clk, a request_data input)
     - 0

The worst setup paths end at the host port's request queue
(``u_host_port.request_data[0][410]``, -34.9 ps), through the copied select
logic that synthesis mapped without the layout's repair. The figures of that
run, as the stage reports them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells_added
     - 18,421 (10,574 of the patch, 7,847 of the repair)
   * - cells_removed
     - 14,379
   * - cells_resized
     - 4,580
   * - cells_moved
     - 285 (moved by the repair to make room)
   * - nets_rerouted
     - 24,908
   * - hold buffers
     - 746.3 um2, 4.85% of the standard-cell area
   * - SLVT
     - 19.08% of the cells

With the limit at seven rounds after the first (commit 17a485f), the same
stage repeats rounds 1 to 4 exactly and then stalls:

.. list-table::
   :header-rows: 1

   * - After
     - Setup
     - Hold
   * - round 5
     - -33.4 ps
     - +2.0 ps
   * - round 6
     - -33.6 ps
     - +2.0 ps
   * - round 7
     - -33.5 ps
     - +1.4 ps
   * - round 8 (final)
     - -33.9 ps, TNS -4.6 ns
     - +1.8 ps

Final figures: 18,487 cells added, 14,379 removed, 4,578 resized, 292 moved,
24,984 nets rerouted, no router violation, hold buffers 4.88% of the
standard-cell area, SLVT 19.07%. The worst path, from the flow's report::

   g_bank[0].u_bank.stay_clean$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)    455.55
   eco1_cell_2671/Y (OAI22x1_ASAP7_75t_SL) ... eco1_cell_5308/Y    583.52
   eco1_cell_5980/Y (OR2x6_ASAP7_75t_SL) ... eco1_cell_5983/Y      714.68
   seven BUFx12f of the select tree                               943.91
   eco1_cell_8121/Y (AO32x1_ASAP7_75t_SL)                         1087.69
   u_host_port.request_data[1][19]$_DFFE_PP_/D, required 1072.69   slack -15.0

The endpoint report gives this endpoint the worst slack, -33.9 ps, and the
path report through the patch's cells gives -15.0 ps for the same path,
because it takes off 31.9 ps of clock reconvergence pessimism. Both are the
flow's own figures, and no sign-off timing was run on this layout.

A third run, with the repair also allowed to rebuild logic (without
``-skip_remap``, not committed), gave the same setup and hold figures round
by round (-336.5, -88.7, -96.1, -34.9, -33.4, -33.6, -33.5 ps), so the flag
stays.

The cause was the copied logic, not the change. ``host_clean`` brings the
bank's clean-lookup registers (``stay_clean``, ``next_clean``,
``advanced``) into ``host_ready``, which reaches the host port's request
queue through the pop select, 2,048 flops wide, but in the release logic
that adds only a gate or two to a path that closed by about 10 ps. The copied
logic had twelve levels from ``stay_clean`` to the select tree, synthesized
without the layout, and the repair, which may not move release cells or
change the clock tree, could only size and buffer it. The third patch keeps
the release logic and closes (next section).

Result
------

The ECO stage with the third patch (commit 1c6d29c, run in the working build
of that commit, and again in the clean build of sign-off run 2 of
runs/signoff-eco1.rst, which gave the same ECO DEF, sha256 cdf9a242...)
closes in two repair rounds, on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - After
     - Setup
     - Hold
     - Router violations
   * - release 1.0 (eco stage of layout 13)
     - +10.7 ps
     - +2.1 ps
     - 0
   * - round 1 (repair on the release extraction)
     - -1.70 ps
     - +1.80 ps
     - 0
   * - round 2 (final)
     - +10.23 ps, TNS 0
     - +2.21 ps
     - 0

The worst path through the patch is ``g_bank[0].u_bank.stay_clean`` to
``u_host_port.request_data[0][408]`` at +10.23 ps, the path that the cone copy
missed by 33.9 ps. The ECO stage's own report gives 54 cells added (26 of the
patch and 28 hold buffers of the repair), none removed, 273 release cells
with a new master, 19 release cells moved and 488 nets routed again. The
sign-off's frozen check counts, from the DEFs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells_added
     - 54
   * - cells_removed
     - 0
   * - cells_resized
     - 192
   * - cells_moved
     - 19
   * - nets_rerouted
     - 449

The two counts of resized cells and rerouted nets differ because the stage
counts every master change, threshold-voltage swaps included, and every net
that it gave to the router, while the sign-off counts what it compares; the
difference was not traced further. The except list names the 19 moved cells:
18 release cells that the repair upsized on the paths that the patch
lengthens, which legalization then moved off their neighbours, and one
(``_129805_``) moved beside them. runs/maglic_cce_eco1.png shows where they
lie: the patch cells in one cluster in the lower half of the die, the moved
cells and most repair cells near its west edge. The picture is drawn by
flow/eco_figure.py from the DEFs of the working build of commit b4eb674.

.. image:: maglic_cce_eco1.png

Sign-off of the ECO layout (runs/signoff-eco1.rst), against release 1.0's
run 1 of runs/signoff-13.rst:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO)
   * - setup, worst (func/SS)
     - +8.5 ps, desc_out_ready
     - +8.2 ps, desc_out_ready
   * - hold, worst (shift/FF)
     - +5.5 ps
     - +5.2 ps, host_req_wdata[48] to u_host_port.request_data[0][48]
   * - static drop, VDD and VSS
     - 2.164%, 2.366%
     - 2.164%, 2.366%
   * - power on the workload at TT
     - 274.09 mW
     - 274.01 mW
   * - standard-cell area
     - 14,944 um2
     - 14,947.7 um2
   * - hold buffers
     - 8,188, 695.8 um2, 4.66%
     - 8,216, 695.9 um2, 4.66%
   * - SLVT share of cells
     - 15.43%
     - 15.44%
   * - core_clk insertion delay at SS
     - 361.7 ps
     - 361.8 ps
   * - skew at SS, TT, FF
     - 36.3, 31.2, 29.0 ps
     - 36.3, 31.2, 29.1 ps
   * - macro clock pins against plan at SS
     - within 12.6 ps
     - within 12.7 ps

The GDS merge
-------------

The merge wrote time stamps into the GDS library and structure headers, so
equal layouts gave different bytes. Since commit f0d9aa4 it writes none.
Two merges of the release 1.0 DEF in the working build and the GDS of the
clean CI build of commit f022ffc, whose DEF was again 5eaf6724..., all have
sha256 f958650135de224ccb092be81869aa964769effde71ba454d69c361043be2da7.
The ECO layout's GDS is 4f66d1ca8a91487f8a645c05cc614650b7f418fbceb7bf02f719362f414ed0b4
in the working build and in the clean build of sign-off run 2 of
runs/signoff-eco1.rst.

What was not run
----------------

The ECO layout's sign-off runs are recorded in runs/signoff-eco1.rst: run 1
on the working build with --record and run 2 from a clean checkout with
--release, both SIGNOFF PASS. The
core_reset miss above was seen in the simulator only and is not run by CI.
Both protocol models were run again at commit b4eb674 (``make model``) and pass:
the bank pipeline model explored 33,234,157 states with no error. The release
1.0 configuration was not signed off again after the ECO; the clean build of
run 2 gave release 1.0's DEF (5eaf6724...), and its last run is run 4 of
runs/signoff-13.rst.

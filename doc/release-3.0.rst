Maglic-CCE release 3.0
======================

Release 3.0 is a new layout (layout 15) of the block maglic_cce, built from
RTL whose SRAM macro clock pins and load-enabled register groups are clocked
through clock gates, for less power on the sustained workload. The block is
still one flat hard block in ASAP7 at 1.35 GHz, with 26 SRAM macros, five
clocks, two modes (func and shift), release 2.0's frozen L-shaped outline,
pins and spare-cell plan, and release 2.0's function. The release is the
commit that adds this note. Its layout is build 15c of commit b1121af, which
sign-off run 5 of runs/signoff-15.rst judged from a clean checkout beside
the locked files with the release bars; no later commit changes the layout
or its views.

What changed
------------

Clock gating
~~~~~~~~~~~~

113 instances of cce_clock_gate, the wrapper of the kit's integrated clock
gate, now clock:

- every SRAM macro clock pin (30 pins: the 22 single-clock macros and the
  read and write clocks of the four two-clock register files), each gated in
  its macro wrapper by that macro's own select for that port, so that a
  macro's clock toggles only in the cycles in which it reads or writes;
- 83 register groups with a common load enable, about 14,000 of the
  block's 18,730 flip-flops (the TX FIFO's flit and frame stores, the host
  port's request and response buffers, the log's and streamer's record
  registers, the RX FIFO words, the release gate's descriptor stores, the
  register file behind the ring and others, listed with their enables,
  activity and predicted saving in Maglic-CCE plan, Clock gating).

A gated register loads on every edge of its gated clock, with no hold term
in the RTL, and a group with a synchronous reset has its domain's reset in
the gate's enable. The test enable of every gate is scan_en, so every
flip-flop shifts on scan_clk in scan shift; in func mode and in capture the
gates follow their enables. The plan names every candidate left ungated and
why: registers that load in most cycles (the host port's request entries),
enables that arrive too late for the gate or would change an output while
it is not valid (parts of the release gate), one enable per bit (wait
flags, dirty bits), and groups under 16 flip-flops.

Function does not change. The locked testbench passes 19 of 19 runs on the
RTL and 24 of 24 gate-level runs on both netlists, with release 2.0's
figures (4.999 cycles per record, 0.882 host accesses per cycle, 1.000
writes to dirty lines per cycle, lookup wait at most 29 cycles). The
project's own tests of the gates run in CI: the zero-delay race test on the
RTL and both netlists and its bad case, every gate open in scan shift, the
register file's reset after a gated edge, the ring burst test, tests of
the surviving mutants of the gated RTL, and the release gate's proofs
through a proved formal model of the gate.

Power
~~~~~

The sign-off's power check on the sustained workload (test=workload, mode
func, corner TT, the whole 15,991.371 ns run; runs/power.rst), release 2.0
(power run 1, layout 14) against release 3.0 (sign-off run 3 of
runs/signoff-15.rst, build 15c):

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Release 2.0
     - Release 3.0
     - Change
   * - total (power_mw)
     - 274.14
     - 169.99
     - -104.15 (-38.0%)
   * - internal
     - 149.51
     - 51.67
     - -97.84
   * - switching
     - 28.10
     - 21.72
     - -6.38
   * - leakage
     - 3.53
     - 3.59
     - +0.06
   * - clock
     - 14.34
     - 9.76
     - -4.58
   * - sequential
     - 31.84
     - 15.35
     - -16.49
   * - combinational
     - 21.34
     - 19.78
     - -1.56
   * - macro
     - 206.62
     - 125.10
     - -81.52

The goal is at most 246.7 mW, 10% below release 2.0, and the sign-off's
goals check judged it. Most of the saving is at the macro clock pins, whose
internal power fell from 109.2 to 27.9 mW; the macro part keeps the
configuration's fixed estimate of 93 mW, which no change here moves. The
instance tables are summed by kind, unit and register group in
runs/power-2.0-table.rst and runs/power-15c-table.rst, and each gate's
predicted and measured saving is in runs/gating-plan.csv (measured on
build 15b).

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The gates take out the hold multiplexers of the gated flip-flops.
Synthesis gives 60,431 cells and 44,018.2 um2, against 78,223 and
45,963.5 um2 (the sign-off's size check counts 60,405 against 78,197). The
routed standard cells, with fill, decap, taps and spares left out, cover
13,286.2 um2 against 14,662.7. In the frozen outline the netlist fills
60.6% of the L-shaped core at the floorplan with taps (60.2% without),
beside the requirements' 63% at the start and release 2.0's 63.3%; the
routed layout fills 65.5% (release 2.0: 67.4%). The outline was neither
moved nor padded: the floorplan stage now stops only when a netlist needs
more core than the frozen outline gives.

Timing
~~~~~~

Setup +10.1 ps at func/SS (desc_in_valid to u_release_gate.lookup_first),
against release 2.0's +15.0 ps; hold +8.4 ps at FF, against +3.6 ps. The
paths from desc_out_ready have +20.1 ps of setup at func/SS, against +67.9
ps in release 2.0 and the 50 ps that release 2.0 set for them: three hold
buffers on the port's input add 123 ps at SS, and the ECO stage's trim,
which keeps 8 ps of hold behind each buffer that it takes off, took none
off. The worst slack of each port group and the worst gating check of each
clock are listed below.

Clock tree
~~~~~~~~~~

The clock-tree stage builds the core_clk tree through the gates. A macro's
gate takes the place of its branch's driver, and its branch's delay is
tuned with the gate in it. A register gate stands on a gate tap beside the
quadrant tap that holds most of its flip-flops, fed from that tap's input,
and drives a subtree of its own; every tap and gate is balanced to the
latest branch at SS, and the trunk, taps and gates are SLVT. At SS the
insertion delay is 378.9 ps (release 2.0: 352.0 ps; at most 380), the skew
among core flip-flops outside the offset groups 51.1 / 47.6 / 47.0 ps at SS
/ TT / FF (release 2.0: 29.0 / 23.4 / 20.1), and all 30 macro clock pins lie
within 7.7 ps of the skew schedule at SS (release 2.0: 8.3 ps). The scan
chains join the flip-flops of one gate where they can, which cut the hold
buffers of the clock stage by a quarter.

Layout closure
~~~~~~~~~~~~~~

The ECO stage times on parasitics extracted as the sign-off extracts them,
reads them before the constraints and times each gate's inputs one at a
time, so that it agrees with the sign-off within 0.6 ps on port hold
(runs/timer-trace.rst); it pads port data pins by under 2 ps where release
2.0 padded under 12. Hold is repaired only there, on those parasitics, and
no longer on global routes, whose estimate of the gated tree read it up to
48 ps late: hold buffers take 6.56% of the standard-cell area (release 2.0:
4.92%; build 15b, with repair on global routes: 8.19%).

Pins, spare cells
~~~~~~~~~~~~~~~~~

Outline and pins are release 2.0's, and the abstract is byte for byte
release 2.0's (maglic_cce.lef has the same sha256). 111 islands hold 1,443
spare cells (157.0 um2), every standard cell within 25.0 um of a spare of
each kind; the spare check now also checks that every spare is fixed and
that each island's inputs hang on that island's own tie cells, and fails
on a layout with each fault (make check-spares-case).

Rebuilding
----------

From a clean checkout of the release commit, beside the locked files, with
the installed tools listed in Tools, section Versions, and the sign-off
command::

    make signoff SIGNOFF_ARGS=--release
    make handoff

builds the layout, runs the whole sign-off and the project's own checks, and
writes the hand-off views into build/handoff. Releases 1.0, 1.1 and 2.0 are
rebuilt from their own commits (fc7d07b, 1495179 and 4ecc16f) with the same
command; the README gives the details.

The sha256 sums of the views of the release build, from ``make handoff`` in
the clean checkout of sign-off run 5 (runs/signoff-15.rst), are listed
below. The working build of run 3 gave the same sums for every view but
the SPEF, whose header carries the date of its extraction; the two SPEF
files are equal below that line.

::

   72bc643bde22b96b1dc4d37f49bcb668d1dbd89bd06876d908db0a54e1746056  maglic_cce.def
   308c49b9d480c17474a062d8b73c2e39b5ba2831534299ce748ea3c93263955e  maglic_cce.gds
   87d58d1a28e6e111c742603491bb4d0001f8fecdfc79bcecaa95cf737788408c  maglic_cce.lef
   60ca6be68f37c9660fb66235708a5c80c0357b1cf10492d60c25070cc3dd3cc9  maglic_cce.v
   b16a85f73f122b8457e9e800c57418ed67a72e70f5f393df50f27ef899f00786  maglic_cce_ss.lib
   bf6eccc5759a895c1419fbb0a9c5abd98ea10dcf875de182ed58b0c4cbff5320  maglic_cce_tt.lib
   e05a9d4862a0b8f9d06e4427a6d80954c7a984e21257a2546acc8bf2ad5e6ce5  maglic_cce_ff.lib
   11ceef2c7f6f2ff1221bb3a59a2528d12072be1c30ccce8f81b93772b010a7cb  maglic_cce_func.sdc
   5f463f586345f56cf5a97bf36de1441c67ef4d233898d51fd1810a2e229672f5  maglic_cce_shift.sdc
   beca4d5ca098dbc43de5ae18e8659ebe5a85e249eb79f363253689c032de1ba3  maglic_cce.spef
   dcae8a340c5369e2467a14d393f90e48bacdd867e8d688b05284390ff83f192e  scan_chains.txt

Targets and results
-------------------

Release 3.0's figures are from sign-off run 5 of runs/signoff-15.rst and
the project's own checks on its build.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.0
     - Release 3.0
   * - setup, both modes, SS with 5% OCV
     - \>= 0
     - +15.0 ps (func/SS)
     - +10.1 ps (func/SS, desc_in_valid to lookup_first)
   * - hold, both modes, SS with OCV and FF
     - \>= 0
     - +3.6 ps (shift/FF)
     - +8.4 ps (func/FF and shift/FF)
   * - clock-gate enable setup and hold
     - \>= 0
     - no gates
     - +46.4 ps and +54.6 ps
   * - port budgets
     - host 300, descriptors 370, link 450, ring 2,000 ps
     - 24 of 24 items
     - 24 of 24 items
   * - setup from desc_out_ready at func/SS (release 2.0's bar)
     - \>= 50 ps
     - +67.9 ps
     - +20.1 ps, under the bar
   * - core_clk insertion delay at SS
     - <= 380 ps
     - 352.0 ps
     - 378.9 ps
   * - skew among core flip-flops, SS, TT, FF
     - <= 60 ps
     - 29.0, 23.4, 20.1 ps
     - 51.1, 47.6, 47.0 ps
   * - macro clock pins against the skew schedule at SS
     - within 15 ps
     - 8.3 ps
     - 7.7 ps
   * - registers on port paths from their clock's mean arrival
     - <= 37.0 ps (core_clk)
     - in the sign-off's clocks check
     - 19.2 ps (core_clk, SS)
   * - clock-pin slew at TT
     - <= 60 ps
     - in the sign-off's clocks check
     - 29.1 ps
   * - hold buffers, share of standard-cell area
     - < 7%
     - 4.92% without the spares
     - 6.56% without the spares (6.48% with them)
   * - SLVT share of cells
     - <= 25%
     - 20.25% without the spares
     - 17.63% without the spares (17.33% with them)
   * - static IR drop per rail
     - <= 3%
     - 2.164%, 2.366%
     - 1.796%, 1.641%
   * - power on the sustained workload (goal)
     - <= 246.7 mW
     - 274.14 mW
     - 169.99 mW
   * - utilization of the frozen outline's core
     - 63% at the floorplan
     - 63.3% at the floorplan, 67.4% routed
     - 60.6% at the floorplan, 65.5% routed
   * - record interval (workload)
     - <= 5.0 cycles
     - 4.999
     - 4.999
   * - host accesses per cycle (workload)
     - \>= 0.876
     - 0.882
     - 0.882
   * - writes to dirty lines per cycle beside a full buffer
     - \>= 1.0
     - 1.000
     - 1.000
   * - lookup wait from the desc_in handshake
     - <= 34 cycles
     - 29
     - 29
   * - DRC and LVS
     - clean
     - both pass
     - both pass
   * - equivalence with the RTL
     - proved
     - proved by the sign-off and by the project's own proof
     - proved by the sign-off and by the project's own proof
   * - mutants, all and control
     - 85% and 70%
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - scan flush and four-state reset check
     - pass
     - pass (40 chains)
     - pass (40 chains, 107 to 495 flip-flops)
   * - spare cells
     - about 1%, every cell within 30 um, fixed, own ties
     - 1,443 in 111 islands, farthest 27.1 um
     - 1,443 in 111 islands, farthest 25.0 um, all fixed, own ties
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS (run 5, --release, clean checkout)

Worst slack by port group
~~~~~~~~~~~~~~~~~~~~~~~~~

From sign-off run 5's endpoint tables (scripts/port_groups.py), over both
modes and three corners; a path counts for a group where it starts or ends
at one of its ports::

   group         setup ps  where                          hold ps  where
   host             +42.8  func/SS host_req_wdata[274] to u_host_port.request_data[2][274]$_DFFE_PP_/D
                    +12.2  shift/FF host_req_wdata[4] to u_host_port.request_data[1][4]$_DFFE_PP_/D
   descriptors      +10.1  func/SS desc_in_valid to u_release_gate.lookup_first$_SDFF_PP0_/D
                    +15.1  shift/FF desc_in_data[1] to u_release_gate.arrival_data[1][1]$_DFFE_PP_/D
   link TX         +226.8  func/SS u_link_tx.tx_data[45]$_DFF_P_/QN to link_tx_data[45]
                    +38.5  shift/FF u_link_tx.tx_data[158]$_DFF_P_/QN to link_tx_data[158]
   link RX         +482.7  func/SS link_rx_data[66] to u_link_rx.rx_data_q[66]$_DFF_P_/D
                    +14.6  func/FF link_rx_data[85] to u_link_rx.rx_data_q[85]$_DFF_P_/D
   ring           +1443.0  func/SS ring_out_ready to u_ring.ring_out_data[27]$_DFF_P_/D
                    +20.6  shift/TT ring_in_data[7] to u_ring.header[7]$_DFF_P_/D
   scan             +81.8  func/SS scan_in[24] to u_streamer.finished[46]$_DFF_P_/SI
                    +13.6  shift/FF scan_in[12] to spare_005_flop/SI

Gating checks by clock
~~~~~~~~~~~~~~~~~~~~~~

The worst setup and hold of a clock gate's enable, from the same tables
(``scripts/port_groups.py --gating``), grouped by the clock of the register
or port that launches the enable (a port's under the clock of its port
group); in shift mode the registers run on scan_clk::

   clock         setup ps  where                          hold ps  where
   core_clk         +46.4  func/SS g_bank[1].u_bank.m_retire$_SDFF_PP0_/QN to g_bank[1].u_bank.u_state.u_gate.u_icg/ENA
                    +92.0  func/FF u_release_gate.read_pointer[7]$_SDFFE_PP0P_/QN to u_release_gate.u_queue1.u_read_gate.u_icg/ENA
   link_rx_clk     +607.8  func/SS u_link_rx.write_gray[2]$_SDFFE_PP0P_/QN to u_link_rx.g_word_gate[3].u_gate.u_icg/ENA
                   +149.2  func/FF u_link_rx.write_pointer[0]$_SDFFE_PP0P_/QN to u_link_rx.g_word_gate[4].u_gate.u_icg/ENA
   link_tx_clk     +329.4  func/SS u_link_tx.read_pointer[1]$_DFFE_PP_/QN to u_link_tx.u_tx_data_gate.u_icg/ENA
                   +144.2  func/FF u_link_tx.remaining[2]$_DFFE_PP_/QN to u_link_tx.u_tx_data_gate.u_icg/ENA
   ring_clk       +1577.4  func/SS ring_out_ready to u_ring.u_out_data_gate.u_icg/ENA
                    +54.6  shift/FF ring_in_valid to u_ring.u_header_gate.u_icg/ENA
   scan_clk       +3937.8  shift/SS u_link_tx.read_pointer[1]$_DFFE_PP_/QN to u_link_tx.u_tx_data_gate.u_icg/ENA
                    +92.0  shift/FF u_release_gate.read_pointer[7]$_SDFFE_PP0P_/QN to u_release_gate.u_queue1.u_read_gate.u_icg/ENA

Known limits
------------

The SRAM macros have typical views only, so every timing figure that passes
through a macro, the Liberty views and the macro power are estimates. The
Liberty views model func mode alone. The insertion delay at SS, 378.9 ps,
has 1.1 ps left under its limit. The macro branches are balanced at SS, so
at TT and FF the macro clock pins lie up to 20.4 and 30.5 ps off plan (the
plan judges its 15 ps at SS). Four gates save little on the workload (the
record and CRC registers, the first lookup entry and the TX output data are
enabled in 81 to 94% of cycles), and two mutants of the release gate
survive the testbench and are covered only by its proofs. The paths from
desc_out_ready keep +20.1 ps of setup at func/SS, under release 2.0's own
bar of 50 ps (see Timing). The README lists the other known weaknesses.

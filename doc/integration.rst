Maglic-CCE integration notes
============================

Maglic-CCE keeps the transport engine's connection contexts and replicates
them to the standby DPU over the mirror link. It is delivered as one hard
block, maglic_cce, in ASAP7 at 1.35 GHz. Its outline is a rectangle with the
north-east quarter removed, and the mirror-link PCS is placed in that notch.
The ports and registers are specified in Maglic-CCE interface, and the
floorplan, clocking and budgets in Maglic-CCE plan. These notes give what the
chip must provide around the block and what it receives. Figures that change
from one layout to the next are collected in the section Figures of the
current layout.

Outline and notch
-----------------

The block's origin is the south-west corner of its bounding rectangle. The
die is the rectangle less the notch at its north-east corner, which takes a
little less than half of the width and of the height. Rows, supply straps
and routing stay out of the notch on every layer, and the block's only
objects at the notch are the link pins on its two inner edges.

The LEF abstract gives the bounding rectangle as its SIZE and cuts every
obstruction to the L. The block obstructs M1 to M9 and the device layers over
the whole L, and leaves Pad free so that the chip can land vias on the M9
supply pins. The L is also given as OVERLAP shapes. The kit's technology LEF
has its OVERLAP layer commented out, so a parent that reads the stock file
skips these shapes with a warning, and its placement check then sees the
bounding rectangle and reports the PCS as overlapping the block. A parent
that enables the layer (the three lines LAYER OVERLAP, TYPE OVERLAP and END
OVERLAP) places the PCS in the notch without that report.

The abstract is checked as a parent reads it by ``make handoff``. The block
is placed in a small parent with a stand-in for the PCS on the notch, and the
check requires the following:

* no shape of the block lies in the notch,
* M1 to M7 are closed over the L except for the access window of any pin
  that ends short of its edge,
* every pin lies on its edge and layers, and either ends on the edge or has
  an open access window to it, at least the minimum spacing wide beside the
  pin where the window is trimmed,
* every pin keeps release 1.1's edge, layer, order and place along the edge,
  as tests/cases/pins_release_1.1.tsv gives them, and has moved, if at all,
  only outward onto its edge,
* the pin list equals the netlist's ports, and the supply pins lie on M8 and
  M9,
* the router reaches one pin of each outer edge, and one pin of each layer
  on each notch edge, from outside the block with no violation, and takes a
  pin with a trimmed window where there is one.

The same check must fail on four abstracts kept as test cases. In the first
the obstructions cover the notch. In the second, one link pin has no window
and another pin's window runs along the whole notch edge. In the third, one
link pin's window is trimmed to half the minimum spacing and another's is
closed across, while a window trimmed to exactly the minimum spacing passes
and is routed. In the fourth, one link pin stands one track along its edge
from release 1.1's place.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west
     - core_clk, core_rst_n, host port
     - 1,043
     - M4, M6
   * - south
     - descriptors, register ring, scan
     - 253
     - M5, M7
   * - notch, south inner edge
     - link_tx_clk, link_tx_rst_n, link_tx_valid, link_tx_data[255:0]
     - 259
     - M5, M7
   * - notch, west inner edge
     - link_rx_clk, link_rx_rst_n, link_rx_valid, link_rx_data[255:0]
     - 259
     - M4, M6

Every signal pin is 0.4 um deep and as wide as its layer's wire (0.024 um on
M4 and M5, 0.032 um on M6 and M7), and lies on a routing track of the block.
An offset of a multiple of 8.64 um in x and y keeps those tracks on the
kit's tracks of the parent, and on its rows.

The link pins end on the notch edges, so the chip routes to them across the
notch edge as it does to the pins of the outer edges, and the abstract has no
access window. Up to release 1.1 they ended 0.1 um inside the outline, with a
window in the abstract at each of them. Release 2.0 moved each link pin 0.1
um outward and kept its layer, size, order and place along the edge. Inside
the block no wire but a link pin's own comes within the wide-metal spacing
(0.072 um on M4 to M7) of a notch edge.

Supply
------

VDD and VSS are straps on M8 (horizontal) and M9 (vertical) over the
L-shaped core, 1.6 um wide at a pitch of 21.6 um for each net, with VDD and
VSS 3.6 um apart. They are the block's supply pins, and the chip's grid must
reach them from above. The block's static drop from these pins is at most
3% of the supply on each rail (21 mV at 0.7 V), at the power of the
sustained workload with the macros taken at the requirements' estimates
(93 mW for the 26 macros). Drops of the levels add, so the chip's grid from
its supply to the block's pins may use only what the DPU's total drop budget
leaves after this 3%.

At most 25% of the block's cells are SLVT, to keep within the DPU's leakage
budget. Synthesis maps RVT and LVT cells only, and SLVT cells come in only
in the clock tree's trunk, taps and gates and through repair of paths that
are still late after the clock tree (18.03% of the cells in layout 17).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Pin
     - Tree in the block
   * - core_clk
     - DPU clock generator
     - 1.35 GHz
     - west edge, near mid-height
     - trunk to the three quadrants, insertion delay at most 380 ps at SS
   * - link_tx_clk
     - mirror-link PCS
     - 781.25 MHz
     - notch, south inner edge
     - short tree from the pin to the TX registers at the edge
   * - link_rx_clk
     - recovered by the PCS
     - 781.25 MHz +/-100 ppm
     - notch, west inner edge
     - short tree from the pin to the RX registers at the edge
   * - ring_clk
     - management ring
     - 250 MHz
     - south edge
     - tree near the south edge
   * - scan_clk
     - DPU test clock
     - 200 MHz
     - south edge
     - shift mode only, through the four clock muxes

Inside the block, 114 clock gates stop the clock of each SRAM macro port
in the cycles in which it does not work and the clock of 84 register
groups that load rarely. The gates sit in the block's own tree and are
balanced within it, and their test enable is scan_en, so in scan shift
every flip-flop shifts on scan_clk. They need nothing from the chip: the
pins, budgets and insertion delay below hold with them.

The five clocks are asynchronous to one another, and every crossing inside
the block goes through synchronizers or FIFOs, so no phase relation is
needed between them.

Host, descriptor and ring budgets count from the mean clock arrival at the
block's registers. The block's core_clk tree has an insertion delay of at
most 380 ps at SS from its pin, and the transport engine's tree is matched to
it at the host port. The chip's tree must therefore deliver core_clk to the
transport engine's host and descriptor registers, and to the TX DMA, at the
time at which it reaches this block's registers, which is the arrival at the
block's pin plus the block's mean insertion delay. The link budgets count
from the link clock pins, because the PCS sends those clocks and also
launches and captures the data.

The SRAM clock pins are scheduled against the mean core flip-flop arrival
(60 ps early for the state macros, 40 ps early for the data and check
macros, 40 ps late for the log, 0 for the queues). These offsets are inside
the block and need nothing from the chip, but they make the Liberty view's
clock-tree path of core_clk reach later than the flip-flops' insertion
delay.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Neighbour
     - Clock
     - Budget
     - Left inside the block (before setup)
   * - host, core_rst_n
     - transport engine
     - core_clk
     - 300 ps
     - 740.7 - 22.2 - 300 = 418.5 ps
   * - desc_in
     - transport engine
     - core_clk
     - 370 ps
     - 740.7 - 22.2 - 370 = 348.5 ps
   * - desc_out
     - TX DMA
     - core_clk
     - 370 ps
     - 348.5 ps
   * - link TX
     - PCS
     - link_tx_clk
     - 450 ps from the pin
     - 1,280 - 38.4 - 450 = 791.6 ps
   * - link RX
     - PCS
     - link_rx_clk
     - 450 ps from the pin
     - 1,279.8 - 38.4 - 450 = 791.4 ps
   * - ring
     - upstream and downstream ring nodes
     - ring_clk
     - 2.0 ns
     - 4,000 - 120 - 2,000 = 1,880 ps
   * - scan, shift mode
     - DPU test logic
     - scan_clk
     - 2.0 ns
     - 5,000 - 150 - 2,000 = 2,850 ps

A budget is the neighbour's share of the cycle in each direction. Into the
block it covers the neighbour's clock to output and the wire, and out of it
the wire, the neighbour's logic and its setup. The minimum delay is 0, so the
block meets hold on its inputs with no help from outside, and a neighbour must
meet hold with nothing but the block's own clock to output. Every input is
timed as driven by a BUFx4, and every output as loaded by 4 fF, which stands
for the neighbour's port buffer (about 1 fF) and up to 50 um of wire. A
neighbour that is farther away needs a repeater on the chip's route, and that
repeater's delay counts in the neighbour's share. In functional use the idle
scan ports carry 300 ps against the clock of their chain.

The PCS launches RX data to arrive within 450 ps of its clock edge at the
block's pin, and captures TX data with at most 450 ps of wire and setup
before the next edge. Frames, idle flits and alignment are specified in
Maglic-CCE interface, section Frames and flits.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Budget
   * - core_rst_n
     - core_clk
     - 24 core_clk cycles
     - 300 ps, as the host port
   * - link_tx_rst_n
     - link_tx_clk
     - 4 link_tx_clk cycles
     - 450 ps from the pin
   * - link_rx_rst_n
     - link_rx_clk
     - 4 link_rx_clk cycles
     - 450 ps from the pin
   * - ring_rst_n
     - ring_clk
     - 4 ring_clk cycles
     - 2.0 ns

The resets are active low and synchronous to their own clocks, and each must
be asserted with its clock running. What each reset clears is given in
Maglic-CCE interface, section Resets. The effect of each reset alone is
specified, so no order is required among them, and at power-up all four can
be asserted together and released in any order once every clock runs. Each
reset is timed as an input of its own clock domain, so it must be released
from a register on a tree that is matched like the data of its interface.

After a core reset, host_req_ready and desc_in_ready stay low until every
line has been cleared, and a ring access to the core during the reset gets an
error response. Neighbours wait on the ready signals and need not count
cycles. A link reset from the PCS (on loss of lock, for example) flushes that
side's FIFO, and once it ends the block resends from the first
unacknowledged record.

Scan
----

There are 40 scan chains, from scan_in[i] to scan_out[i], and each stays in
one clock domain. For shift, scan_mode and scan_en are held at 1, and
scan_clk clocks every flip-flop and macro through the clock muxes of the four
domains. In functional use both are held at 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock in func
     - Flip-flops
   * - 0 to 35
     - core_clk
     - 17,409
   * - 36, 37
     - link_rx_clk
     - 894
   * - 38
     - link_tx_clk
     - 290
   * - 39
     - ring_clk
     - 107

Each scan flip-flop drives the next one from its inverting output, so a chain
of odd length inverts the pattern. The chains' lengths and their first and
last flip-flops are in the chain list of the hand-off. Every port is timed at
2.0 ns against scan_clk in shift.

Register ring and epoch
-----------------------

The block is node 0x2C of the DPU's register ring, and the ID register at
address 0x00 reads 0x4D434345. The node number is fixed in the RTL, so no
other node on the ring may use it. The node takes reads and writes addressed
to 0x2C and passes every other packet on unchanged and in order, so it can sit
anywhere in the daisy chain.

The 8-bit epoch is cleared by no reset. It is advanced by one after each
core reset, and by one each time the block begins a new epoch to recover
the mirror or to resend a start record that is not yet acknowledged
(Maglic-CCE interface, section Acknowledgments). Its value after
power-up is arbitrary, so the mirror must take the epoch from the records
that it receives and never assume a starting value.
In a four-state simulation the epoch starts unknown and stays unknown, and
every record's epoch and CRC with it, so a chip-level simulation must deposit
a value into the epoch register at time zero.

Simplex release is CONTROL bit 1 (Maglic-CCE interface, Descriptors).
While it is 1 the block passes transmit descriptors to the TX
DMA without waiting for the standby's acknowledgments, so the DPU keeps
sending while its pair runs on one DPU. Every CONTROL write sets both bits,
so firmware changes one with a read-modify-write. A core reset clears the
bit and a ring reset keeps it. Descriptors still in the block when the bit
is cleared wait for their acknowledgments again, so firmware should clear
it only once acknowledgments arrive again. Releases before 3.1 read the
bit as 0.

Timing views
------------

The Liberty views model the block in func mode, one for each corner (SS at
0.63 V and 100 C, TT at 0.7 V and 25 C, FF at 0.77 V and 0 C). Each is
written in a session with that corner alone, from the final database and its
extracted parasitics, with the constraints' 5% OCV and the macros' 10%
derate in the tables. The SRAM macros have only a typical view, which every
corner takes, so every view is an estimate.

.. list-table::
   :header-rows: 1

   * - Pins
     - Arcs and checks
   * - core_clk, link_tx_clk, link_rx_clk, ring_clk
     - minimum period, minimum pulse width, and the early and late clock-tree
       path from the pin to the block's registers and macros
   * - link_tx_valid, link_tx_data[255:0]
     - clock to output from the rising edge of link_tx_clk
   * - link_tx_rst_n
     - setup and hold to the rising edge of link_tx_clk
   * - link_rx_valid, link_rx_data[95:0], link_rx_rst_n
     - setup and hold to the rising edge of link_rx_clk
   * - link_rx_data[255:96]
     - none (the block reads only bits 95:0), pin capacitance only
   * - host, descriptor and core_rst_n inputs
     - setup and hold to core_clk
   * - host and descriptor outputs
     - clock to output from core_clk
   * - ring inputs and outputs, ring_rst_n
     - setup and hold, or clock to output, against ring_clk
   * - scan_in, scan_out
     - the idle budget of func mode, against the clock of the chain
   * - scan_clk, scan_mode, scan_en
     - none

Each clock-to-output arc stands twice, and the early times stand in the group
with an sdf_cond, as the file's own comment says. The checks at the link
ports are referred to the link clock pins, so the PCS can time its side
directly against them. The views leave out the shift mode (scan_clk is not
defined in func, and scan_mode and scan_en are constants), the paths that
stay inside the block, including every clock-domain crossing and its
exceptions (no port arc crosses domains), the input driver, which the parent's
own cells replace, and power. Shift mode is timed by the block's own sign-off
only.

The SDC of each mode is written from the final database, with every clock,
uncertainty, derate, driver, load and port budget of the mode. The budgets
counted from the mean clock arrival are resolved on the final tree, so each
names as its reference pin the register whose arrival is nearest the mean.

Hand-off views
--------------

``make handoff`` writes every view into build/handoff from the final
database of the flow, and none of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - maglic_cce.odb, maglic_cce.def
     - the placed and routed block, in the layout tool's database and as DEF
   * - maglic_cce.gds
     - the block's layout, merged with the kit's cells and the macros
   * - maglic_cce.lef
     - the abstract, as described under Outline and notch
   * - maglic_cce_ss.lib, maglic_cce_tt.lib, maglic_cce_ff.lib
     - the timing views in func mode
   * - maglic_cce.v
     - the routed netlist, without fill, decap and tap cells
   * - maglic_cce.spef
     - the parasitics extracted from the final database
   * - maglic_cce_func.sdc, maglic_cce_shift.sdc
     - the constraints of each mode
   * - scan_chains.txt
     - each chain's index, clock mux, length, and first and last flip-flop
   * - skew_schedule.rpt
     - planned and achieved offset of every macro clock pin at SS, TT and FF,
       with its reason, and the insertion delay and skew of the flip-flops
   * - hold_buffers.rpt
     - hold-buffer count and area, their share of the standard-cell area,
       and their count against the repair logs of every stage
   * - abstract/abstract_check.rpt
     - the abstract as a parent reads it

Figures of the current layout
-----------------------------

The figures below are those of layout 17 (build 17b), release 4.1's, read
from its hand-off reports (``make handoff``) and from the clean-checkout
sign-off run 3 recorded in Whole sign-off runs of layout 17, with layout
16's (release 4.0) beside them where they moved. They are replaced with
those of each new layout. Arrivals are midway between early and late and
are counted from the clock pin, with the input's BUFx4 driver, on the
sign-off's own parasitics of each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 17
     - Source
   * - bounding rectangle, notch
     - 283.392 x 358.56 um, 139.536 x 177.12 um from (143.856, 181.44),
       unchanged
     - abstract check
   * - L-shaped die, L-shaped core
     - 76,898 um2, 74,144 um2, unchanged
     - floorplan
   * - core_clk, mean and latest flip-flop arrival (SS, TT, FF)
     - 335.0 and 348.3, 262.8 and 276.0, 223.8 and 240.5 ps (layout 16:
       349.9 and 371.8 at SS)
     - skew schedule report
   * - core flip-flop skew (SS, TT, FF)
     - 33.2, 27.0, 31.1 ps (layout 16: 40.6, 42.8, 51.1)
     - skew schedule report
   * - link_tx_clk, link_rx_clk, ring_clk mean arrival (SS)
     - 151.1, 178.6, 125.7 ps (layout 16: 153.0, 178.7, 123.2)
     - skew schedule report
   * - macro clock pins against plan at SS
     - all 30 within 7.9 ps (estimate; layout 16: 8.4)
     - skew schedule report
   * - clock gates
     - 114: 30 at the macro clock pins, 84 at register groups, all open
       in shift (test enable scan_en)
     - netlist
   * - hold buffers
     - 8,708, 719.7 um2, 5.28% of 13,624.1 um2 of standard cells, spares
       left out (layout 16: 9,929, 810.8 um2, 5.89%)
     - hold-buffer report
   * - spare cells
     - 1,443 in 111 islands, 157.0 um2, every cell within 24.7 um of a spare
       of each kind, all fixed and on their own island's ties
     - make check-spares
   * - static drop, VDD and VSS
     - 1.753% (12.3 mV) and 1.843% (12.9 mV) (layout 16: 2.182% and
       1.439%)
     - sign-off ir
   * - power on the sustained workload at TT
     - 171 mW (170.57; estimate; layout 16: 170.83)
     - sign-off power
   * - worst setup and hold slack
     - +13.9 ps (func/SS), +5.9 ps (FF) (layout 16: +36.6, +6.8 ps)
     - sign-off slack
   * - scan chain lengths
     - 478 to 513 (core_clk, spare flops included), 445 and 449
       (link_rx_clk), 290 (link_tx_clk), 107 (ring_clk)
     - chain list
   * - link pins against the notch edges
     - on the edges, with no access window
     - abstract check

The block is not signed off until one sign-off run passes with every target
met. The current status, the table of targets against measured results and
any open misses are given in the README.

Maglic-CCE integration notes
============================

Maglic-CCE is delivered as one hard block, maglic_cce, that keeps the
transport engine's connection contexts and replicates them to the standby
DPU over the mirror link. Its outline is a rectangle with the north-east
quarter removed, and the mirror-link PCS is placed in that notch. The ports
and registers are specified in Maglic-CCE interface, and the floorplan,
clocking and budgets in Maglic-CCE plan. These notes give what the chip
must provide around the block and what it receives.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Pin
     - At the boundary
   * - core_clk
     - DPU clock generator
     - 1.35 GHz
     - west edge, near mid-height
     - insertion delay to the registers at most 380 ps at SS
   * - link_tx_clk
     - mirror-link PCS
     - 781.25 MHz
     - notch, south inner edge
     - short tree rooted at the pin
   * - link_rx_clk
     - recovered by the PCS
     - 781.25 MHz +/-100 ppm
     - notch, west inner edge
     - short tree rooted at the pin
   * - ring_clk
     - management ring
     - 250 MHz
     - south edge
     - timed from the mean arrival at the ring registers
   * - scan_clk
     - DPU test clock
     - 200 MHz
     - south edge
     - shift mode only

The five clocks are asynchronous to one another, and every crossing inside
the block goes through synchronizers or FIFOs, so no phase relation is
needed between them. In functional use scan_mode and scan_en must be held at
0. For scan shift both are held at 1 and scan_clk then clocks every
flip-flop and macro in the block through its clock muxes. There are 40
chains (scan_in[39:0], scan_out[39:0]).

Resets
------

core_rst_n, link_tx_rst_n, link_rx_rst_n and ring_rst_n are active low and
synchronous to their own clocks. Each must be asserted with its clock running
for at least the minimum length given in Maglic-CCE interface, section
Resets, which also gives what each reset clears. The effect of each reset
alone is specified, so no order is required among them. At power-up all four
can be asserted together and released in any order once every clock runs.

The resets are timed as inputs of their own clock domain. core_rst_n carries
the host port's 300 ps budget, the two link resets the PCS's 450 ps from the
clock pin, and ring_rst_n the ring's 2.0 ns, so each must be released from a
register on a tree that is matched like the data of its interface.

After a core reset, host_req_ready and desc_in_ready stay low until every line
has been cleared, and a ring access to the core during the reset gets an error
response. Neighbours wait on the ready signals and need not count cycles. A
link reset from the PCS (on loss of lock, for example) flushes that side's
FIFO, and once it ends the block resends from the first unacknowledged
record.

Mirror-link PCS
---------------

The PCS sits in the notch and owns it on every layer. The block has no rows,
supply straps or routing there, and its only objects at the notch are the
link pins on the two inner edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layers
   * - notch, south inner edge
     - link_tx_clk, link_tx_rst_n, link_tx_valid, link_tx_data[255:0]
     - 259
     - M5, M7
   * - notch, west inner edge
     - link_rx_clk, link_rx_rst_n, link_rx_valid, link_rx_data[255:0]
     - 259
     - M4, M6

The PCS sends both clocks, launches the RX data and captures the TX data.
The budgets of both link interfaces are 450 ps counted from the clock at the
block's pin, so the PCS launches RX data to arrive within 450 ps of its clock
edge at that pin, and captures TX data with at most 450 ps of wire and setup
before the next edge. The minimum delay is 0 in both directions. Frames,
idle flits and alignment are specified in Maglic-CCE interface, section
Frames and flits. link_tx_valid stays high through every flit of a frame.

Core clock tree and port budgets
--------------------------------

Host, descriptor and ring budgets count from the mean clock arrival at the
block's registers. The block's core_clk tree has an insertion delay of at
most 380 ps at SS from its pin, and the transport engine's tree is matched
to it at the host port. The chip's tree must therefore deliver core_clk to the
transport engine's host and descriptor registers, and to the TX DMA, at the
same time as it reaches this block's registers, which is the arrival at the
block's pin plus the block's own insertion delay. The achieved insertion delay
at each corner is recorded in the run records.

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
repeater's delay counts in the neighbour's share.

Register ring
-------------

The block is node 0x2C of the DPU's register ring, and the ID register at
address 0x00 reads 0x4D434345. The node number is fixed in the RTL, so no
other node on the ring may use it. The node takes reads and writes addressed
to 0x2C and passes every other packet on unchanged and in order, so it can sit
anywhere in the daisy chain.

Epoch
-----

The 8-bit epoch is cleared by no reset and is advanced by one after each core
reset. Its value after power-up is arbitrary, so the mirror must take the
epoch from the records that it receives and never assume a starting value.
In a four-state simulation the epoch starts unknown and stays unknown, and
every record's epoch and CRC with it, so a chip-level simulation must deposit
a value into the epoch register at time zero.

Leakage
-------

At most 25% of the block's cells are SLVT, to keep within the DPU's leakage
budget. Synthesis maps RVT and LVT cells only, and SLVT cells come in only
through repair of paths that placed timing shows to be late. The share is
measured on the final netlist and recorded in the run records, and the
leakage at each corner is in the block's Liberty.

Power and IR drop
-----------------

Power enters from the top. The block's supply pins are straps on M8 and M9
over the L-shaped core, and the chip's grid must reach them there. The
block's static drop from those pins is at most 3% of the supply on each rail
(21 mV at 0.7 V), at the power of the sustained workload with the macros
taken at the requirements' estimates (93 mW for the 26 macros). Drops of
the levels add, so the chip's grid from its supply to the block's pins may
use only what the DPU's total drop budget leaves after this 3%.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - routed database
     - the placed and routed block
   * - GDS
     - the block's layout, merged with the kit's cells and macros
   * - LEF abstract
     - bounding rectangle with the L-shaped outline as an overlap shape,
       pins on their edges, M1 to M7 obstructed over the L-shaped core,
       supply pins on M8 and M9, and nothing in the notch
   * - Liberty
     - one view per corner (SS, TT, FF) in func mode, with the port arcs
       and the leakage
   * - netlist
     - the final Verilog netlist of the routed block
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - one file for each mode (func and shift), with the clocks, the port
       budgets, drivers and loads
   * - skew schedule
     - planned and achieved offset of every macro clock pin, with its reason
   * - hold-buffer report
     - hold-buffer area and its share of the standard-cell area

The project's Makefile builds every view from the checkout, and none of them
is kept in the repository. The SRAM macros have typical-only Liberty views,
so the block's Liberty, its timing figures and its macro power are
estimates.

Status
------

The block is not signed off until one sign-off run passes with every
target met. The current status, the table of targets against measured
results and any open misses are given in the README.

Sizing run: BANKS from the first synthesis
==========================================

The plan sets BANKS, 4 or 2, to the value whose synthesized cell count comes
nearest to the planned 85,000. The first synthesis of the full RTL ran at
both values with the project's synthesis script at the slow corner, with
every register kept.

.. list-table::
   :header-rows: 1

   * - BANKS
     - Run
     - Cells
     - Registers
     - Cell area (um2)
     - Distance from 85,000
   * - 4
     - build/flow, RTL of commit b0cab0a
     - 97,019
     - 21,715
     - 48,380
     - 12,019
   * - 2
     - build/flow_b2, RTL of commit bb1c6a4
     - 81,396
     - 18,678
     - 46,113
     - 3,604

BANKS is therefore 2. At 2 banks each bank holds 512 lines in four data
macros (two wide, two deep) with two check and two state macros, so the same
26 macros serve the smaller bank count, and streamer conflicts double. The
testbench's sustained workload at 2 banks keeps 4.999 cycles a record and
takes 0.879 host accesses a cycle, against 0.948 at 4 banks. The difference
is the one-cycle wait of a host access that meets the streamer's bank, which
the requirements allow, and which now falls on one access in ten.

The cell area includes the synthesis estimate of buffering. The first
placement at 2 banks (build/flow_b2) gave core_clk a worst setup slack of
-86.6 ps over 2,405 failing endpoints with ideal clocks, led by the
host_rsp_ready input into the error counters and the host port's response
registers::

    worst slack max -86.61
    worst slack min 19.37
    tns max -63774.04
    u_regs.corrected_count[9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  689.56  774.29  -84.73 (VIOLATED)

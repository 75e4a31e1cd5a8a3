RTL timing at placement and the retire order in a busy bank
============================================================

These runs took the RTL at BANKS = 2 from a placed core_clk slack of -86.6 ps
to +23.4 ps, and fixed the testbench's hotline run. Each run is the flow
through placement with repair (``make build/flow_rtl/place/placed.odb
FLOW_BUILD=build/flow_rtl``) at the slow corner with ideal clocks, scan flops,
5% OCV and the macros' 10% derate. The macros have typical views only, so
every slack through them is an estimate. The testbench figures come from
``signoff run --only design,bench``.

Retires starved in a busy bank
------------------------------

The hotline run failed in its step of writes to clean lines of bank 0 with a
lookup every cycle to the same bank::

    BENCH FAIL hotline at 10141.294 ns: streamer slowed to 5.477 cycles per record by host writes and lookups to its bank

A probe bound into the streamer and bank 0 showed that the dirty queue never
ran empty in that step. The log filled instead. The streamer's claimed log
entries rose by one every five cycles from 0 to 256 and stayed there from
9.11 us to 9.26 us, while the host phase lasted. In those 1,485 cycles bank 0
had a host request in every cycle and a retire waiting in 1,438, and took no
retire. The retire walk frees log entries in order, so one retire held back
every later entry. The RTL was at fault, not the measurement. The bank let a
retire or a lookup go only in a cycle without any host request, although host
reads and writes to dirty lines do not use the state port (Maglic-CCE plan,
section Bank pipeline and state slots). The same rule also stalled
replication during the hot-line step: the original RTL built 130 records
there against 626 now, which is why it took 0.921 host accesses a cycle.

Letting retires use the state port beside reads and dirty writes was not
enough. In this step every host write finds its line clean and every record
is of bank 0, so each record costs bank 0 six state-port cycles: the read and
write-back of the clean write, of the streamer and of the retire. No fixed
order keeps one record every five cycles. With retires behind clean writes
the log still filled (5.207 cycles a record). With retires ahead, clean writes
were starved and the dirty queue ran empty (5.791). Ahead of every host
request, the hot-line step fell to 0.626 accesses a cycle, under its limit
of 0.75.

The fix orders retires by the log. A retire goes after a write to a clean
line while fewer than 128 log entries are claimed, and ahead of it from then
on (the streamer's log_half, the bank's retire_first). A run of clean writes
can then build a queue of lines, and half of the log still covers
acknowledgment latency. In the step the claimed count settles at 128 and the
streamer keeps 4.987 cycles a record. Retires and lookups also use the state
port beside host reads and writes to dirty lines, as in the pipeline model's
arbiter, and the retire and lookup alternation was removed.

=================================  ==========  ===========
Testbench figure                   Before      After
=================================  ==========  ===========
bank_cycles_per_line (hotline)     5.477       4.987
hot_line_accesses_per_cycle        0.921       0.800
cycles_per_line (workload)         4.999       4.999
host_accesses_per_cycle            0.879       0.876
=================================  ==========  ===========

Changes
-------

The changes are listed in the order in which they were made and measured.

#. Bank arbitration: retire order by log_half, retires and lookups beside
   host reads and writes to dirty lines, and a data row register of its own
   in M, since a host read and a retire can now share a cycle.
#. Host port responses written and read through pointers, so that
   host_rsp_ready moves only pointers and counts. The error events for
   CORRECTED and UNCORRECTABLE are registered and counted one cycle after
   the response leaves.
#. Host responses leave from two output registers that the host reads in
   turn, refilled from a three-entry ring, so the response pins are driven by
   flops. A read response comes one cycle later than before.
#. The dirty flag of the next host request is looked up a cycle ahead, for
   the host port's head and for the write behind it, and corrected for that
   cycle's stream clear and host write. The top passes the host port's pop
   (host_advance) and the second entry's line (host_next_index) to the banks.
   A write that enters an empty host port waits one cycle.
#. The release gate compares both waiting descriptors with the host port's
   pending writes a cycle ahead. A descriptor that goes straight to the head
   waits one cycle.
#. bank_valid is registered in the host port from the next head, and the
   first free request entry takes the input in every cycle, so that
   host_req_valid reaches only the counts.
#. Lookups use the state port beside host reads and dirty writes (completes
   change 1). Without it, the extra cycle of change 5 let a lookup miss a gap
   in host traffic. link_reset with seed 3 then released a descriptor 27
   cycles after its acknowledgment against the bench's 17.

A registered lookup_valid in the release gate was also tried after change 7.
Synthesis gave 2,089 more cells and placement fell to -26.0 ps, 15 failing
endpoints, so it was dropped.

Placement runs
--------------

Every run was made in build/flow_rtl. The baseline is the RTL of commit
bb1c6a4 and reproduces build/flow_b2 exactly. The others are the uncommitted
working tree after the change named. The flow scripts and constraints of the
working tree changed after the first baseline run, so the baseline was run
again with the scripts of the final run. The final state gave the same
result before and after that rerun.

===========================  ============  ==========  =========  ========
RTL                          WNS (ps)      TNS (ns)    Failing    Cells
===========================  ============  ==========  =========  ========
bb1c6a4                      -86.61        -63.77      2,401      81,396
bb1c6a4, final scripts       -69.69        -68.32      2,410      81,396
after change 1               -83.45        -92.89      2,716      83,177
after change 2               -40.30        -0.91       98         84,110
after change 3               -72.11        -1.17       109        79,419
after change 4               +26.52        0           0          78,302
after change 5               +27.95        0           0          76,998
change 6, first try          -3.60         -0.02       13         79,493
after change 6               +18.02        0           0          78,018
after change 7 (final)       +23.36        0           0          77,480
change 8, dropped            -26.04        -0.12       15         79,569
===========================  ============  ==========  =========  ========

Cells are synthesis's count. Change 1 put the dirty-flag lookup into the
state arbiter's select, and change 3's new worst paths were the state macro
addresses from that lookup. Change 4 removed it. The first try of change 6
failed on host_req_valid into the request entries' load enables, which the
second step of change 6 removed. Small RTL changes move every group by 20 to
35 ps between runs (change 8 moved all of them), so one run is one sample.

The baseline's worst endpoints::

    u_regs.corrected_count[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  689.76  776.37  -86.61 (VIOLATED)
    u_host_port.response_data[0][418]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  690.20  766.32  -76.12 (VIOLATED)
    g_bank[1].u_bank.u_state.u_macro/addr_in[1] (fakeram7_256x34)  668.50  724.59  -56.09 (VIOLATED)

and the final run's::

    worst slack max 23.36
    worst slack min -6.48
    tns max 0.00
    g_bank[0].u_bank.m_allocates$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_L)  682.99  659.63   23.36 (MET)
    host_rsp_rdata[385] (output)          418.50  389.88   28.62 (MET)
    u_release_gate.desc_in_ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  696.18  666.57   29.60 (MET)

The other clocks keep their margin in the final run (link_tx_clk +228.8 ps,
link_rx_clk +406.3 ps, ring_clk +1,328.0 ps, scan_clk +1,722.0 ps).

Paths at the macros
-------------------

The skew schedule will clock the state macros 60 ps early and the data and
check macros 40 ps early, which takes that time from the paths into their
pins. The final run has these worst slacks by group, from a report on the
placed database.

=====================================  ==========  =================
Group                                  Slack (ps)  Planned offset
=====================================  ==========  =================
into the state macros                  +53.8       60 ps early
from the state macros                  +66.6       60 ps early
into the data macros                   +73.5       40 ps early
into the check macros                  +42.8       40 ps early
from the data and check macros         +209.1      40 ps early
bank response registers (C stage)      +34.9
bank M-stage registers                 +23.4
write-back buffer entries              +59.6
=====================================  ==========  =================

The state macro addresses are 6 ps short of their planned advance. Their
worst path now starts at the release gate's lookup request. The check macros
keep 3 ps beyond theirs, on the SEC-DED encoder of the host write data.

Open and unchecked
------------------

* Two items of the timing list were not needed at BANKS = 2 and were not
  done: pipelining the error OR of the C stage (+34.9 ps into the response
  registers) and registering the bypass source state in R (+59.6 ps into the
  buffer entries, +66.6 ps from the state macros).
* Hold with ideal clocks is -6.5 ps at placement, on register paths into the
  data pins of the release queue regfiles and a log header macro (the
  macros' 50 ps hold time). It is left to the hold repair after the clock
  tree.
* The testbench was being edited during these runs. The final RTL passes
  all eleven runs on both the committed testbench and the working copy at
  the end. Intermediate states were checked on the committed testbench. At
  one point the working copy failed replay on changes 2 and 3 alike, and
  core_reset by 2 cycles on a new timeout check after change 3. Both passed
  on the later working copy. The hotline, workload, random, replay,
  release, core_reset, link_reset, ecc, ring and cases runs also passed
  with seeds 3 to 8 on the final RTL, with a bound probe that compared the
  looked-ahead dirty flag with the flip-flop in every cycle.
* Not run: mutants, coverage, gate-level simulation, equivalence, the clock
  tree and routing.
* Maglic-CCE plan, section Bank pipeline and state slots, does not yet describe
  the retire order by log_half or lookups beside host reads and dirty
  writes, and neither does the arbiter order in Protocol models, section
  Pipeline model. The pipeline model has no log, so it does not cover the
  retire order.
  Maglic-CCE interface leaves the response latency free, and the one-cycle
  waits of a new write and a new descriptor need no change there.

Whole sign-off run of layout 12
===============================

Layout 12 (commit ee37f8d, RTL frozen at 457c5ac) was judged by one whole
run of the sign-off command, `signoff run signoff/maglic_cce.toml -j 6`,
in build/signoff/full2. It took 65 minutes. The verdict is SIGNOFF FAIL,
with 24 checks passed::

    SIGNOFF FAIL maglic_cce (not signed off): 24 passed; failed: ir, sdc, record;
      open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_cycles_per_line=4.999 bench_host_accesses_per_cycle=0.876 synth_cells=77065
      die_area_um2=1.0161e+05 cell_area_um2=14604 power_mw=273.98 period_ns=0.7407
      setup_slack_ns=-0.000172 hold_slack_ns=-0.085533

The checks that passed: lock, size, placement, structure, design, grid,
crossings (9 of 9), equiv, lvs, parasitics, corners, bench (19 of 19), rtl
(1,379 of 60,863 points rest on 20,000 random cycles), coverage, macros,
power, routing, gatesim (24 of 24), drc, mutants, exceptions, constrained,
clocks and goals. Antenna is not applicable, because ASAP7 has no antenna
rules.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - slack setup/func/SS
     - -0.17 ps, 1 of 40,978 endpoints
     - desc_out_ready to u_release_gate.reserved[8]; the flow's own timing read +8.5 ps
   * - slack output_hold/shift
     - -85.5 ps (SS), -80.9 ps (TT), -81.2 ps (FF)
     - the ring and link trees launch outputs before the mean scan_clk arrival in shift
   * - electrical port_buffers
     - host_rsp_ready
     - repair removed the input buffer at that port
   * - ir drop/VSS
     - 3.066% (21.5 mV), limit 3%
     - at u_release_gate.u_queue0.u_macro, under the south regfile column
   * - sdc read/func
     - scan.sdc patterns
     - escaped bus-bit names found no scan port when read from DEF; fixed in commit 2d8fdb8 and seen passing in the early run of a clean checkout
   * - record
     - no row
     - runs/signoff.csv needs a whole run with --record

Each item stands in signoff/pending. The next layout should protect the
host_rsp_ready buffer, balance the scan_clk branches to the four clock
muxes for shift, tighten the VSS straps over the south regfiles, and be
judged by a whole run with --record.

=================================================================
Runs 15 to 18: global and detailed route, extraction and sign-off
=================================================================

The clock tree of run 10 (commit ff87eaa) was taken through global route, detailed route, fill, extraction and the
GDS, and the sign-off command was run on the result in groups of checks, each with its own output folder, in both
modes. The clock-tree stage of run 12 was committed while this database was being routed, so a clean ``make`` now
builds a different tree. The flow's stages were run with ``make -o build/flow/5_route.odb`` after that commit.

Run 15, global route
====================

::

   Total          4579395        751550           16.41%             0 /  0 /  0
   clk_core (setup, slow)                  1.0
   clk_core (hold, fast)                  10.0

Run 16, detailed route
======================

12 threads, 80 minutes, 26.7 GB at the peak. Violations after each iteration: 12,773, 1,737, 1,179, 30, 2, 2, 0.
434,670 um of signal wire, M7 carrying 1,540 um of it. The same flow on the trial netlist (run 6) ended its first
iteration at 14,084 violations after 31 minutes at 8 threads; it was stopped to free the machine.

Run 17, extraction
==================

OpenRCX with the platform's rules, one process corner for both timing corners::

   worst slack by group at the slow corner      clk_core   -3.8 (setup)
   worst slack by group at the fast corner      clk_core   +3.2 (hold)

The failing path starts at a row-pass point register whose SDFHx1 drives 13.8 fF (180.9 ps of slew), and its
capture register is clocked 48.5 ps before the launch. The flow keeps SDF* cells from the repair, which also stops
it from sizing the scan flops up.

Run 18, sign-off
================

``signoff run signoff/verden_sra.toml --only ...`` in seven groups on the databases and GDS of runs 16 and 17::

   PASS  gatesim      22 of 22 items passed, 241 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 48 s
   FAIL  rtl          5 of 6 items passed, 269 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  crossings    6 of 6 items passed, 128 s
   PASS  placement    4 of 4 items passed, 33 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  macros       11 of 11 items passed, 88 s
   PASS  routing      6 of 6 items passed, 827 s
   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 222 s
   PASS  drc          3 of 3 items passed, 826 s
   PASS  parasitics   3 of 3 items passed, 244 s
   PASS  corners      11 of 11 items passed, 244 s
   FAIL  slack        35 of 36 items passed, 245 s
   FAIL  clocks       13 of 16 items passed, 606 s
   FAIL  electrical   7 of 13 items passed, 237 s
   PASS  sdc          23 of 23 items passed, 606 s
   PASS  constrained  19 of 19 items passed, 606 s
   PASS  exceptions   3 of 3 items passed, 605 s
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s

The first structure and crossings runs failed on the configuration: 34 unread inputs that the specification leaves
unused (reserved event bits, HTRANS[0], HWDATA[31:14]) had no [[allow]] entry, and the crossings named registers by
their RTL nets. Both passed once those were written. The misses that remain:

==============================  ==============================================  =====================================
Item                            Figure                                          Cause
==============================  ==============================================  =====================================
slack setup/func/SS             -3.8 ps, 1 of 20,334 endpoints                  scan flop that repair may not size
electrical slew                 up to 0.354 ns against 0.32 ns, 15 to 24 pins   no repair after extraction
clocks port_skew (clk_core)     47.2 ps against 45.45 ps                        scatter-lane register early, run 10
clocks slew (TT)                61.96 ps against 60 ps, 2 pins                  tree of run 10
rtl registers                   256 registers paired wrongly                    ring slots merged in synthesis
record                          no runs/signoff.csv                             no whole run yet
==============================  ==============================================  =====================================

Sign-off's own clock figures at the slow corner: mean latency 268.4 ps, skew 89.6 ps. Setup slack is +146 ps at
TT and +202 ps at FF, hold +23.3 ps at SS and +3.2 ps at FF, and shift mode has +395 ps of setup at SS. The DRC
deck reported 0 violations beyond the 47,033 markers that a stock block gives.

The project's own checks on the same database: the floorplan, scan and slice rules pass (every one of the 2,776
slice registers still in its column after routing), the scan shift passes on all 16 chains of the final netlist in
61 s and fails as intended with chain 7 opened, the SLVT share is 0%, and the clock report fails with an insertion
delay of 361.7 ps and a skew of 126.0 ps on the extracted tree.

Power and IR ran last, on the workload's activity::

   PASS  power        4 of 4 items passed, 418 s
   figures: power_mw=73.129
   FAIL  ir           0 of 2 items passed, 698 s
           fail drop/VDD: 3.8756 % (at most 3), 27.1 mV at clkbuf_5_10__f_clk_core_regs (90.45, 111.51)
           fail drop/VSS: 4.1437 % (at most 3), 29 mV at clkbuf_5_17__f_clk_core_regs (137.97, 8.64)

Of the 73.1 mW, 49.9 mW is macro power (Liberty's own and the specification's 2.0 and 1.5 mW a macro), 6.3 mW
clock and 1.4 mW leakage. The drop is taken from the 18 bump sites a rail of ``scripts/bump_sites.tcl``. The worst
points sit between bump columns, where the current of the M8 and M9 mesh (1.6 um straps at 21.6 um) spreads
sideways; wider or denser top straps are the first fix to try.

No whole run of every check in one command has completed.

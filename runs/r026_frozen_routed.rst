===========================================================
Run 26: the frozen netlist routed, and a whole sign-off run
===========================================================

Commit b17edf8 on the frozen RTL: the fixed outline, the M8/M9 mesh at 10.8 um, the strip-macro tree fed from the
clock port through one BUFx4, clock gates hung by arrival, and a 20% slew margin at global route. Clock-tree stage::

   cts: median clk_core arrival at the registers 322.2 ps
   cts: strip macro trunk fed from clk_core through 1 BUFx4, latest strip macro at 296.1 ps
   [INFO RSZ-0032] Inserted 4088 hold buffers.

Global route had no overflow, with +5.3 ps of setup and +10.0 ps of hold. Detailed routing took 75 minutes on 12
threads (27.7 GB at the peak), with 13,757, 1,561, 1,177, 34, 3, 3 and 0 violations after its iterations, and
432,067 um of signal wire, 1,566 um of it on M7.

The sign-off command then ran in full, in both modes, with ``--record``::

   SIGNOFF FAIL verden_sra (not signed off): 23 passed; failed: rtl, ir, clocks, electrical, record; open: slack

Every failure but one was a pending row with nothing left under it: the rtl registers, the IR drop (0.90% on VDD and
1.88% on VSS), the port-register window (35.2 ps against 45.45 ps), the clock slew (41.2 ps against 60 ps), the slew
(0.294 ns at worst against 0.32 ns) and the record. The one miss left was setup::

   setup/func/SS  -9.8e-05 ns (at least 0), u_transform.u_row_pass.g_slice[0].u_slice.accumulator_q[2]_reg/QN to
                  u_transform.u_row_pass.write_data[14]_reg/D; 1 of 20334 endpoints miss

The project's own scripts on the same database: scan shift passes on all 16 chains (and fails with chain 7 broken),
the four-state reset simulation passes its three phases (and fails on the register without reset), the clock report
gives 337.0 ps of insertion and 70.8 ps of skew at the slow corner with the extracted wires, the SLVT share is 0%, and
the floorplan, scan and slice rules pass with 2,776 of 2,776 slice registers in their columns.

=============================  =========  =========
Figure                         Run 18     Run 26
=============================  =========  =========
Setup WNS, slow                -3.8 ps    -0.1 ps
Hold WNS, fast                 +3.2 ps    +3.0 ps
Slew, worst pin                0.354 ns   0.294 ns
Port-register window, slow     47.2 ps    35.2 ps
Clock slew, typical            61.96 ps   41.2 ps
Insertion delay, slow (own)    361.7 ps   337.0 ps
Skew, slow (own)               126.0 ps   70.8 ps
IR drop VDD / VSS              3.88/4.14  0.90/1.88 %
Power                          73.1 mW    73.0 mW
Placed cells                   68,410     65,675
Cell area                      8,367 um2  8,165 um2
=============================  =========  =========

The 0.1 ps of setup is left to the ECO stage (run 27).

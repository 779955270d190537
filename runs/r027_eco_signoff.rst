==========================================================
Run 27: the ECO stage, and sign-off passes
==========================================================

Commit 5b68b3a. The ECO stage ran on run 26's routed database: extraction in a session of its own, both corners on the
extracted wires, and SLVT swaps on the worst setup path::

   eco: -0.1 ps at u_transform.u_row_pass.write_data[14]_reg/D, 13 cells to SLVT
   eco: 13 cells swapped to SLVT

The thirteen cells of that path were swapped in place, and the next worst path already had more than the 3 ps asked
for. The final stage then wrote the database, the netlist and the DEF, extracted again and reported::

   clk_core (setup, slow)                 18.1
   clk_core (hold, fast)                   3.0

The sign-off command ran in full on the result, in both modes, with ``--record``, and its configuration's files
pointed at this run's build folder::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           drop/VDD 0.90114 %, drop/VSS 1.8849 % (at most 3)
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS verden_sra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts on the same database pass: scan shift on all 16 chains with the SLVT cell models, the clock
report (337.0 ps of insertion delay and 70.8 ps of skew at the slow corner, committed as r027_clock_report.txt), an
SLVT share of 13 cells in 65,675, and the floorplan, scan and slice rules with 2,776 of 2,776 slice registers in
their columns. The four-state reset simulation ran on the same synthesized netlist in run 26.

=============================  =========  =========
Figure                         Run 26     Run 27
=============================  =========  =========
Setup WNS, slow                -0.1 ps    +18.1 ps
Hold WNS, fast                 +3.0 ps    +3.0 ps
SLVT cells                     0          13
Power                          73.0 mW    73.0 mW
Verdict                        FAIL       PASS
=============================  =========  =========

Hold has only 3.0 ps to spare at the fast corner, on a scan path from ``pix_data[9]`` into the row pass. The block
was not rebuilt from a clean checkout for this run: its stages ran in build folders of this session, each rerun by
content stamps, and the ECO stage's folder was copied from run 26's with its stamps rewritten for the new path.

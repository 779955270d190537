====================================================================
Run 29: the ECO and final stages again on run 27's routed database
====================================================================

Commit 62a3845. After run 28 the clock-tree and global-route scripts went back to those of run 27, while the ECO
stage no longer writes its own closing report and the final stage takes the ECO stage's SPEF instead of extracting
the same wires again. ``make signoff SIGNOFF_ARGS="--record -j 14"`` in the build folder of run 27 found the content
stamps of every stage up to routing unchanged and reran extraction, the ECO stage, the final stage and the GDS::

   eco: -0.1 ps at u_transform.u_row_pass.write_data[14]_reg/D, 13 cells to SLVT
   eco: 13 cells swapped to SLVT

   clk_core (setup, slow)                 18.1
   clk_core (hold, fast)                   3.0

The GDS has the size of run 27's, and the sign-off command passed again with the same figures, so runs/signoff.csv
did not change::

   PASS  electrical   13 of 13 items passed, 280 s
   PASS  slack        36 of 36 items passed, 292 s
   PASS  clocks       16 of 16 items passed, 640 s
   SIGNOFF PASS verden_sra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts passed beside it: the floorplan, scan and slice rules (2,776 of 2,776 slice registers in
their columns), scan shift on 16 chains, the reset simulation in 3 phases, the clock report (337.0 ps of insertion
delay, 70.8 ps of skew, port registers 15.7 ps from the mean) and the SLVT share, each failing on its broken input.

This run does not rebuild the design from a clean checkout. Its routed database comes from run 26's stages, whose
scripts are again those of the current commit.

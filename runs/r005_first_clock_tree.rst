=================================================
Runs 5 and 6: first clock tree and global route
=================================================

Both runs continued the placed trial netlist of run 4 with the stages of commit 0c10f7c, slow and fast corners
loaded. ``flow/cts.tcl`` takes the ten macro clock pins off the clock net, builds the trees with BUFx4, BUFx8 and
BUFx12 (LVT), joins each macro pin to the leaf net whose driver is nearest, and repairs setup and hold.
``flow/grt.tcl`` routes globally and repairs on the global-route parasitics.

Run 5, clock tree
=================

::

   cts: u_accumulate.u_strip_buffer.g_buffer[0].g_bank[0].u_sram.u_macro on clknet_leaf_66_clk_core_regs, 58.4 um from its driver
   cts: u_transform.u_transpose.g_tile[0].u_sram.u_macro on clknet_leaf_181_clk_core_regs, 3.6 um from its driver
   [INFO RSZ-0046] Found 3411 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -50.343 | -19515.561 | u_transform.u_row_pass.g_slice[3].u_slice.accumulator_q[0]_reg/SI
   [INFO RSZ-0032] Inserted 5871 hold buffers.

Setup after repair was +15.2 ps at the slow corner and hold +14.7 ps at the fast one. Most hold misses were on scan
inputs, where the chains join neighbouring flops QN to SI with no logic between, and the 5,871 hold buffers add 7.8%
to the cell count.

``scripts/clock_report.tcl`` on this database (placement parasitics)::

   clk_core    slow  6675 sinks  min 278.8  mean 333.9  max 397.6  skew 118.8
   clk_core    fast  6675 sinks  min 164.5  mean 198.1  max 256.2  skew  91.7
   FAIL clk_core insertion delay, slow: 397.6 ps, limit 350 ps
   FAIL clk_core skew, slow: 118.8 ps, limit 80 ps
   PASS evt/pix port registers, slow 21.7 / fast 24.5 ps, limit 45 ps

The ten macro clock pins arrive between 349.8 and 397.6 ps, the latest at bank 0 of buffer A, 58 um of wire from
its leaf buffer. The registers alone reach 359.6 ps with 80.8 ps of skew. So the macros set both misses, and the
register tree is itself at the limits. The earliest sinks are the bank-word registers of the row reader behind their
clock gates.

Run 6, global route
===================

::

   [INFO GRT-0096] Final congestion report:
   Total          4619267        762536           16.51%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 543686 um
   wns max -11.5
   tns max -27.5

No layer overflows, and M7 carries 0.4% of its capacity. Setup at the slow corner is 11.5 ps short after repair, and
hold at the fast corner is +9.8 ps.

Next
====

The macro clock pins need a tap of their own near each pin, driven from a level of the register tree whose arrival
matches the registers' mean, and the register tree needs a shorter path to the north band. Detailed routing of this
database was started to measure the router's time and memory.

Not checked: extracted parasitics, the shift mode, and everything after global route.

=========================================================================
Runs 30 and 31: port leaves and a level strip tree, from a clean checkout
=========================================================================

Run 28 built the port registers' leaves and failed on two nets that the leaves did not touch: a net of 74 loads
that global route let pass and that read 0.3395 ns of slew once routed, and one strip-macro pair net that routed on
M5 where the other three took M3, which put that pair 20 ps early and the skew at 92.3 ps. These runs bring the
leaves back with a fix for each, and run 31 is one ``make signoff SIGNOFF_ARGS="--record -j 14"`` on a clean clone
of commit 1764a84 with an empty build folder.

Changes
=======

=====================  ==========================================================================================
Item                   Change
=====================  ==========================================================================================
Strip-macro pair nets  The router keeps a clock net that ends on sinks to the signal layers, and the nets above it
                       to the clock layers. The pair buffers move from mid-height up to the level of the macro
                       clock pins, so a pair net is a 20 um run across its channel and the climb is on upper nets.
Strip trunk            The trunk drives a BUFx12 below each half of the north band, and each of those drives the
                       pair buffers of two banks (run 30 shows why).
Fanout                 The clock-tree repair splits nets of more than 64 loads.
Hold margin            16 ps at global route, as in run 28.
Port leaves            Try d of run 28. The feeds tried are the six best of each way, ranked by the arrival at the
                       net's load nearest to the group plus the delay that one trial on the nearest net measures.
=====================  ==========================================================================================

Run 30: one trunk at pin height
===============================

Commit df6537c, from run 26's placement (the same file as a clean build gives) in a build folder of its own, to
global route. With one BUFx12 trunk feeding all four pair buffers at pin height, the trunk net was long enough for
the clock-net repair to buffer one side::

   [INFO RSZ-0058] Using max wire length 156um.
   [INFO RSZ-0047] Found 1 long wires.
   [INFO RSZ-0048] Inserted 2 buffers in 1 nets.

At the placement estimate the macros of banks 0 and 1 then came at 310 to 318 ps and those of banks 2 and 3 at 258
to 265 ps, and the clock script read 94.8 ps of skew on the global-route database. The port-leaf trials of this
commit ranked the feeds by the arrival at each net's driver, which misses the wire of an upper net to the group. They
left the pix registers on the register tree (26.7 ps from the mean on their own leaves). Both were changed in
1764a84, and the clock-tree and global-route stages of that commit, run first in a build folder, gave databases bit
for bit equal to run 31's.

Run 31: the clean checkout
==========================

Synthesis, floorplan and placement rebuilt with run 26's checksums. The whole run took 2 hours 15 minutes, 73
minutes of it in detailed routing (peak 27 GB)::

   cts: strip macro trunk fed from clk_core through 2 BUFx4, latest strip macro at 313.3 ps
   cts: evt, 91 feeds within reach, 61.1 ps through a driver and 38.7 ps through the leaves alone
   cts: 23 evt registers on 3 leaves fed from clknet_5_8__leaf_clk_core_regs, farthest from the mean 4.2 ps (9.6 ps before)
   cts: pix, 67 feeds within reach, 80.7 ps through a driver and 64.9 ps through the leaves alone
   cts: 130 pix registers on 18 leaves fed from clknet_2_2_0_clk_core_regs through a BUFx8_ASAP7_75t_L, farthest from the mean 6.9 ps (12.8 ps before)
   cts: ahb, 9 feeds within reach, 66.3 ps through a driver and 39.7 ps through the leaves alone
   cts: ahb registers left on the register tree, farthest from the mean 1.2 ps (8.4 ps on leaves)
   [INFO RSZ-0035] Found 55 fanout violations.
   [INFO RSZ-0038] Inserted 111 buffers in 56 nets.
   [INFO RSZ-0032] Inserted 1292 hold buffers.

The clock-tree stage took 11 minutes, against 112 in run 28. It ended 3.9 ps short on the ``scan_en`` path into an
AHB register, which global route repaired (19.0 ps). Global route had no overflow, +2.4 ps of setup and +15.7 ps of
hold, and added 329 hold buffers. The router ended with 0 violations. All four pair nets routed alike, 20.0 um on M4
and 1.8 um on M3, and the two half-trunk nets alike on M4 and M5. On the extracted wires the eight strip macros
arrive within 0.7 ps of each other (289.3 to 290.0 ps at the slow corner), against 249 to 273 ps in run 28::

   eco: -2.9 ps at u_transform.u_row_pass.write_data[42]_reg/D, 14 cells to SLVT
   eco: -1.3 ps at u_transform.u_row_pass.write_data[14]_reg/D, 13 cells to SLVT
   eco: 27 cells swapped to SLVT

   PASS  electrical   13 of 13 items passed, 180 s
   PASS  slack        36 of 36 items passed, 183 s
   PASS  clocks       16 of 16 items passed, 406 s
   SIGNOFF PASS verden_sra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slew is 0.296 ns at the slow corner and 0.306 ns at the fast, against 0.32. The project's own scripts
passed beside it, each failing on its broken input: the floorplan, scan and slice rules (2,776 of 2,776 slice
registers in their columns), scan shift on 16 chains, the reset simulation in 3 phases, the clock report and an
SLVT share of 27 cells. The clock report is committed as r031_clock_report.txt.

=========================  =========  =========  =========
Figure                     Run 27     Run 28     Run 31
=========================  =========  =========  =========
Hold buffers, clock tree   4,088      4,108      1,292
Setup, global route        +5.3 ps    +4.4 ps    +2.4 ps
Hold, global route         +10.0 ps   +15.7 ps   +15.7 ps
Hold buffers, global rt.   60         681        329
Setup (sign-off)           +18.1 ps   +14.7 ps   +16.7 ps
Hold, fast (sign-off)      +3.0 ps    +5.3 ps    +5.6 ps
Worst slew, slow           0.288 ns   0.3395 ns  0.296 ns
Insertion delay            337.0 ps   341.6 ps   331.9 ps
Skew (clock script)        70.8 ps    92.3 ps    62.3 ps
evt/pix from the mean      15.7 ps    11.5 ps    15.5 ps
Window (sign-off, SS)      35.2 ps    -          36.5 ps
IR drop, VDD and VSS       0.90/1.88  -          0.90/1.82 %
Sign-off                   PASS       FAIL       PASS
=========================  =========  =========  =========

The hold buffers at the clock tree fell by two thirds. The strip macros now come at the aim of the chain, 10 ps
before the median register, where run 27's trunk left them 16 to 23 ps earlier, so data from their outputs reaches
the registers later. That is the likely cause. It was not checked path by path.

What the run does not show
==========================

The port leaves put the evt and pix registers 8.8 ps from the mean at the global-route estimate, but 15.5 ps once
routed, about what the register tree gave them in run 27. The leaves were balanced against the placement estimate,
and the routed tree came 18 ps faster on average. Sign-off's window in the functional mode covers every clk_core
register through ``scan_en``, so it is set by the skew (36.5 ps) and not by the port registers. The pair-net fix
rests on the router's layer choice between nets that end on sinks and nets above them, as seen in runs 27, 28 and
31, and not on a rule that the flow sets.

Rows 26 and 28 of the runs table first gave the slow corner's hold slack in the setup column at placement, clock
tree and global route. They now give the setup slack from the path reports of those stages, and run 28's record
gives the same correction.

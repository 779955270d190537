=====================================================================
Runs 32 to 34: clock routing rule, block margins and a clean sign-off
=====================================================================

Run 31 signed off with the strip-macro pair nets routed alike only because the router keeps a net that reaches
register or macro clock pins to the signal layers, with no rule of the flow behind it, and with 5.6 ps of hold at the
fast corner. These runs put a routing rule on the clock tree, give the block margins of its own for the top, and
sign it off again from a clean checkout. Run 34 is one ``make signoff SIGNOFF_ARGS="--record -j 14"`` on a clean
clone of commit ae0eda1 with an empty build folder.

Changes
=======

==================  ==============================================================================================
Item                Change
==================  ==============================================================================================
Clock routing       Every clock net above the leaves carries a rule of twice the minimum spacing and lies on M4 to
                    M7. The leaves lie on M2 to M7. The rule is applied after the tree, after its repair and before
                    every global route, and the floorplan rule script checks it on the routed database.
Port leaves         Taken out. They gave 15.5 ps from the mean once routed (run 31) against 15.7 ps from the plain
                    tree (run 27).
Block margins       Goals of 10 ps setup at SS and 10 ps hold at FF in sign-off. Global route repairs hold with a 24
                    ps margin (16 before).
ECO stage           SLVT swaps until 12 ps of setup, then RVT swaps on the paths under 12 ps of hold, then hold
                    buffers with incremental routing for what is left. The final stage extracts again.
Views               Timing models written without the clock driver, which ``set_drive 0`` had left in place, and
                    a Liberty check of each model against the routed block.
==================  ==============================================================================================

Run 32: repairs on run 31's routed design
=========================================

The ECO stage was tried on run 31's routed database in a build folder of its own. The SLVT swaps were those of run 31
(27 cells). With 12 ps as the hold margin, ``repair_timing -hold`` inserted 38 buffers on 44 endpoints, the new cells
were legalized with every other cell locked, and the wires of the 76 nets on them were removed. The router keeps
every routed net in its first three passes, and those passes each cover the whole design::

   [INFO DRT-0199]   Number of violations = 340.
   [INFO DRT-0267] cpu time = 03:36:46, elapsed time = 00:33:40, memory = 24452.43 (MB), peak = 27640.07 (MB)
   [INFO DRT-0199]   Number of violations = 260.
   [INFO DRT-0267] cpu time = 03:17:59, elapsed time = 00:18:48, memory = 25501.88 (MB), peak = 28906.53 (MB)

The violations were metal spacing on M1 and M2 next to the new cells, where the kept wires of other nets pass over
them. A second try also removed the wires of the 402 nets that cross a new buffer on M1 to M3. It read 1,042
violations at 70% of the first pass at 4 threads and was stopped. Buffers on the routed design therefore cost most of
an hour of routing and did not converge in these tries.

Swapping to RVT twins needs no placement or wire change. On the same database the swaps took 75 cells to RVT and the
worst hold from 5.6 to 8.3 ps. Thirteen paths stayed under 12 ps. The worst runs straight from a register's QN to
the next register's SI, with the capture clock 12.8 ps later than the launch, and the swaps left its launching
register as it was. Why (its setup or its twin) was not checked. The stage keeps the swaps first and the buffers for
what is left.

Run 33: clock rule from run 31's placement
==========================================

The clock-tree and global-route stages ran from run 31's placement in build folders of their own. With the nets
above the leaves on M6 and M7, the global router found edges with a usage of about 200 against a capacity of 13 to
22, ran 100 extra iterations, took the spacing rule off one net and started again, and was stopped after 30 minutes.
One-iteration probes gave the overflow by clock layer range:

==========  ==============  ======================================
Range       Overflow        Note
==========  ==============  ======================================
M6-M7       536             M6 is the only horizontal layer
M5-M7       257             the same edges, usage about 200
M4-M7       19              cleared in four extra iterations
==========  ==============  ======================================

With spacing rules on every layer or on M2 to M7 alone the figures were the same, so the spacing rule is not the
cause. M4 to M7 was kept. Run 33's tree and global route with it are the stages that run 34 rebuilt.

Run 34: the clean checkout
==========================

Synthesis, floorplan and placement rebuilt with run 31's checksums, and the clock-tree and global-route databases
equal those of run 33 bit for bit. The whole run took 3 hours 54 minutes, 2 hours 17 minutes of it in detailed
routing (peak 27.7 GB), against 73 minutes in run 31. The router needed nine passes (15,294, 2,044, 1,667, 73, 15,
11, 10, 10 and 0 violations), where run 31 needed seven.

The hold repair at global route with its 24 ps margin took 31 minutes and left the fast corner at 22.7 ps. Once
extracted the worst hold was 12.6 ps, above the ECO stage's 12 ps, so the stage swapped no cell to RVT and inserted
no buffer::

   eco: 4.1 ps at u_transform.u_row_pass.write_data[14]_reg/D, 13 cells to SLVT
   eco: 13 cells swapped to SLVT
   eco: 0 cells swapped to RVT
   eco: worst hold 12.6 ps, margin 12.0 ps

Sign-off gave SIGNOFF PASS with 29 checks, the two margin goals and the five planted faults among them::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 80 s
   SIGNOFF PASS verden_sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The clock report, the cell share, the scan shift on 16 chains, the reset simulation in 3 phases, the Liberty check
(12.7 ps at SS and 10.1 ps at FF against 18.18 ps) and the floorplan, scan and slice rules passed, and each failed on
its broken input. The clock-routing rule failed::

   FAIL clock routing: 210 upper nets on M4-M7, 738 leaves on M2-M7, um: ... upper M2 95, upper M3 190, upper M4 2281,
   upper M5 2671, upper M6 420, upper M7 4, upper access 253 delaynet_6_clk_core 0.096 um on M3, ...

Of the 285 um that the nets above the leaves have on M2 and M3, 253 um are pin access. The other 32 um are 48 runs on
20 nets, 39 of them jogs under 0.5 um and 9 of them 1 to 4.3 um long. The global route kept these nets on M4 to M7,
and the detailed router, which takes a net's guide as a cost rather than a bound, left it for them. The miss stands in
signoff/pending. The rule's routed defects were not run to a verdict, since the check fails on the database itself.
The text views of this run are committed in views/, and sign-off's rebuilt check passed on them against this build.

==========================  ==========  ==========
Figure                      Run 31      Run 34
==========================  ==========  ==========
Hold buffers, clock tree    1,292       1,705
Setup, global route         +2.4 ps     +5.1 ps
Hold, global route          +15.7 ps    +22.7 ps
Overflow, global route      0           0
Setup (sign-off)            +16.7 ps    +13.4 ps
Hold, fast (sign-off)       +5.6 ps     +12.6 ps
SLVT and RVT cells          27 and 0    13 and 0
Insertion delay             331.9 ps    324.1 ps
Skew (clock script)         62.3 ps     55.5 ps
Strip macros, spread        0.7 ps      1.0 ps
evt/pix from the mean       15.5 ps     13.5 ps
Window (sign-off, SS)       36.5 ps     31.6 ps
Routing violations          0           0
Cells (sign-off)            65,873      69,584
Sign-off                    PASS        PASS
==========================  ==========  ==========

What the run does not show
==========================

The ECO stage's RVT swaps and hold buffers did nothing in this run, so on a routed database of this flow they are
shown only by run 32, on run 31's design, where the buffers did not converge. The leaves of the clock tree follow the
router's layer choice within M2 to M7. The strip-macro spread was read from the extracted design at the slow corner
(269.2 to 270.3 ps). Insertion delay, skew and the port-register spread fell against run 31 (324.1 against 331.9 ps,
55.5 against 62.3 ps, 13.5 against 15.5 ps), but which change caused which was not separated. The clock slew at TT fell
from 53.6 to 44.6 ps.

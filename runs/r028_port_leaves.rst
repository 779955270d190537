======================================================================
Run 28: port registers on leaves of their own, from a clean checkout
======================================================================

Commit 469430c, taken back by 62a3845. Run 27 signed off with the ``evt_*``, ``pix_*`` and ``ahb_*`` registers on the register tree's
ordinary leaves, which the clock-tree plan does not allow for (review R10), and with 3.0 ps of hold at the fast
corner. This run adds leaves of their own for the port registers, repairs hold at global route with 16 ps of margin
instead of 10, and was built by one ``make signoff SIGNOFF_ARGS="--record -j 14"`` on a clean clone of the
repository with an empty build folder.

Port leaves
===========

The clock-tree stage takes each group off its leaves after the strip-macro tree and the clock-gate moves, clusters
it by location (at most 12 registers within 20 um) under a BUFx8 each, and feeds the leaves from one tree net within
60 um, directly or through a driver, chosen by trial. Five versions were run from run 27's placement before the one
that was kept, each judged by the farthest register of the group from the mean clk_core arrival at the placement
estimate (12.9 ps for evt and pix on the tree's leaves):

===  ===========================================================  ==============================================
Try  Change                                                       Result
===  ===========================================================  ==============================================
a    each cluster on the net with the best predicted arrival,     58.1 ps. Nets one level above the leaves ran
     one leaf to a net                                            out, and later clusters went onto leaf nets
b    up to four leaves to a net, two passes correcting by the     41.0 ps. No net near the pix registers arrives
     measured arrival                                             early enough for one more level
c    three nearest nets, BUFx4, BUFx8 or BUFx12 leaf, by trial    29.9 ps. The same limit
d    one driver for the group's leaves, fed from the best net     evt 2.8 ps, pix 6.8 ps. repair_design then
     within 60 um, or the leaves fed directly, each way tried     stopped with ORD-2018 in the same session
     with only the changed nets estimated again
e    as d, with the whole design estimated at every trial         stopped after 25 minutes on the pix group
===  ===========================================================  ==============================================

Try d is kept, and the stage now saves the built tree and repairs it in a session of its own, which avoids the stale
pins that the single-net estimates left behind. The ahb registers stay on the clk_fabric tree, because leaves of
their own add a level there and came 8.4 ps from the mean, against 1.2 ps on the tree::

   cts: 23 evt registers on 3 leaves fed from clknet_5_12__leaf_clk_core_regs, farthest from the mean 2.8 ps (9.6 ps before)
   cts: 130 pix registers on 18 leaves fed from clknet_2_2_0_clk_core_regs through a BUFx8_ASAP7_75t_L, farthest from the mean 6.8 ps (12.9 ps before)
   cts: ahb registers left on the register tree, farthest from the mean 1.2 ps (8.4 ps on leaves)

After timing repair the clock script measured the evt and pix registers 9.0 ps from the mean at the slow corner and
5.9 ps at the fast corner, on the placement estimate.

The clean checkout
==================

Synthesis, floorplan and placement rebuilt bit for bit: 1_synth.v, 2_floorplan.odb and 3_place.odb have the same
checksums as the files of run 26, and the scan chain list is the same. The stages after them ran on the new
clock-tree script without a stop:

=====================  ===========  ===========
Figure                 Run 27       Run 28
=====================  ===========  ===========
Hold buffers, CTS      4,088        4,108
Setup, global route    +5.3 ps      +4.4 ps
Hold, global route     +10.0 ps     +15.7 ps
Hold buffers, GRT      60           681
Router violations      0            0
Setup after ECO        +18.1 ps     +14.7 ps
Hold, fast             +3.0 ps      +5.3 ps
Insertion delay        337.0 ps     341.6 ps
Skew (clock script)    70.8 ps      92.3 ps
evt/pix from the mean  15.7 ps      11.5 ps
Sign-off               PASS         FAIL
=====================  ===========  ===========

The setup figures at global route were first read from the slow corner's hold line of the stage report (+18.4 and
+22.4 ps) and were corrected from its path reports after run 31.

The sign-off command failed one check::

   FAIL  electrical   7 of 13 items passed, 193 s
           fail slew/func/SS: 26 pins over; worst _109693_/B 0.3395 ns (at most 0.32), _109701_/A2 0.3395 ns (at most 0.32)
           fail slew/func/FF: 33 pins over; worst _109693_/B 0.3581 ns (at most 0.32), _109701_/A2 0.3581 ns (at most 0.32)
   SIGNOFF FAIL verden_sra (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every pin over the limit is a load of one net, net4320, which a BUFx10 from placement drives to 74 AOI21 and AO21
inputs spread over 34 um (x 100 to 105 um, y 84 to 118 um). The net has 74 loads after the clock tree in both runs. In run 27
the repair at global route split it, and it had 22 loads when routed; in run 28 its global-route estimate stayed
under the 20% margin and it was routed whole. Swapping its driver for an SLVT BUFx16f took the worst slew only from
0.358 to 0.348 ns at the fast corner, so the wire, not the driver, sets it.

The clock script failed skew::

   FAIL clk_core skew, slow: 92.3 ps, limit 80 ps

The earliest sinks are the two macros of bank 1, at 249.3 ps against 266 to 273 ps for the other strip macros. Their
pair buffer's output arrives as in run 27 (204.0 against 198.9 ps), but the routed net from it to the two clock pins
takes 45 ps where the other pairs' take 66 to 69 ps. The strip-macro nets have no routing rule, so their delay
follows whatever layers the router picks. Moving the strip tree later by an ECO is not open either: hold into the
bank 3 macros has 9.1 ps at the fast corner.

The other own checks passed on this run: scan shift on 16 chains, the reset simulation in 3 phases, the floorplan,
scan and slice rules, and an SLVT share of 13 cells. Each still failed on its broken input.

A slew repair on the routed database was tried afterwards, outside the flow. It read run 28's routed design with
its extracted wires, ran repair_design (one buffer added on net4320), legalized only the new cell, removed the wires
of the nets on its pins and ran incremental global route and detailed route. The router ended with 0 violations
after 62 minutes, because it passed over the whole design. Once extracted, the result had no slew violation,
1.2 ps of setup before the ECO stage's swaps and 5.3 ps of hold. It leaves the skew as it was.

Outcome
=======

The port leaves did what they were built for, and neither miss lies on a net that they changed, but both nets moved
with the routing, and run 27's scripts are known to pass. flow/cts.tcl and flow/grt.tcl therefore go back to the
scripts of run 27. Before the leaves and the hold margin return, the flow needs a fanout or length limit that splits
nets like net4320 before routing, and a routing rule or a measured trim for the strip-macro clock nets.

====================================================
Run 40: clean sign-off with the clock routed by rule
====================================================

Run 40 is one ``make signoff SIGNOFF_ARGS="--record -j 14"`` on a clean clone of commit f40cfed with an empty build
folder, on a newly set-up machine. Run 39's build was lost with the old machine before its signal route ended, so this
is the first full run of the route stage in sessions (clock pass, clock repair, signal route with the clock wires
fixed). Make built the design from the RTL to GDS and the views in 4 hours 1 minute, and the sign-off command and the
project's own scripts took the whole run to 4 hours 38 minutes.

Route stage
===========

The clock pass and the repair passes repeated runs 37 to 39 pass for pass, and the signal route repeated run 39's first
two passes exactly, so the stage is repeatable at its fixed thread counts.

==================  =========================================  =======
Session             Router passes (violations)                 Minutes
==================  =========================================  =======
Clock pass          184, 13, 2, 0                              21
Clock repair 1      23, 2, 1, 0 (12 nets)                      24
Clock repair 2      3, 0 (1 net)                               23
Clock repair 3      none needed                                0
Signal route        14,827, 1,215, 705, 39, 7, 7, 0            112
==================  =========================================  =======

The rule script on the final database::

   PASS clock routing: 210 upper nets on M4-M7, 738 leaves on M2-M7, um: leaf M2 2057, leaf M3 3171, leaf M4 1154,
   leaf M5 126, leaf M6 517, upper M2 68, upper M3 161, upper M4 2311, upper M5 2682, upper M6 394, upper access 229
   all rules passed

The upper nets' 229 um on M2 and M3 are pin access, every run within 2 um of one of the net's own pins, and no run of an
upper net on M2 or M3 lies away from its pins (run 34: 48 runs on 20 nets, run 36: 22 runs on 18 nets).

Sign-off
========

The sign-off command passed every check but one::

   FAIL  rebuilt      1 of 4 items passed, 0 s
   SIGNOFF FAIL verden_sra (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

The committed LEF and Liberty views were still run 34's, which the route stage has since changed (171 Liberty entries
differ, for example the input capacitance of ``ahb_hready`` at SS, 0.7191 fF in run 34's view against 0.7051 fF in run
40's build). The four text views were then copied from this build into views/, and ``signoff run --only rebuilt`` on
run 40's build passed 4 of 4 with them.
The floorplan and scan rules, scan shift (16 chains), four-state reset (3 phases), clock report, cell share and Liberty
check all passed, each also failing on its bad input.

==========================================  ================  ================
Figure                                      Run 34            Run 40
==========================================  ================  ================
Setup slack, func SS                        +13.4 ps          +18.0 ps
Hold slack, func FF                         +12.6 ps          +12.5 ps
clk_core insertion delay, SS                324.1 ps          324.8 ps
clk_core skew, SS                           55.5 ps           55.5 ps
evt/pix registers from the mean, SS / FF    13.5 / 8.1 ps     13.0 / 7.6 ps
Port registers from the mean (sign-off)     31.6 ps           30.9 ps
Global-route overflow                       0                 0
Routing violations after detailed route     0                 0
Upper clock nets, M2/M3 runs away from pin  48 on 20 nets     none
SLVT cells (ECO)                            13                13
Hold buffers (ECO)                          0                 0
Power at the workload (estimate)            73.2 mW           73.2 mW
Static IR drop VDD / VSS                    0.84 / 1.92%      0.84 / 1.92%
Liberty check, largest difference SS / FF   12.7 / 10.1 ps    12.7 / 10.3 ps
Wire length                                 440,138 um        438,878 um
==========================================  ================  ================

The strip-macro clock spread was not measured in this run.

Spacing of the clock rule
=========================

The rule script checks that every upper net carries the clock rule (twice the minimum spacing), not the spacing itself.
A diagnosis script, not part of the flow, measured the distance from every M4 to M7 wire segment of the 210 upper nets
to every other net's wire on the same layer in the final database. Vias were left out. 27 segments (25 on M4, 2 on M5),
all short stubs of 30 to 500 nm, stand at the minimum spacing of 24 nm from a signal wire on the next track, where the
rule asks for 48. Each lies within 2 um of one of its own net's pins (19 of them over the pin), so they are pin access,
the same reach that the layer rule allows. Elsewhere the spacing holds (the nearest other wire on M6 is at 96 nm against
64). A first version of the measure found none on run 36's routed database, whose clock wires were not fixed, but that
database is no longer at hand to repeat it. The likely cause is that the signal route keeps only the default spacing
from fixed wires. This is listed as thin in the README.

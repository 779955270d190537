==================================================
Runs 37 and 39: the router keeps its first design
==================================================

Run 36 before it
================

Run 36's routed database had stopped before the ECO stage. Its route stamp was renewed for commit cbef967, and
``make views clock-report`` ran the ECO, final, GDS and view stages on it in its own build folder. The clock report
gave 324.9 ps of insertion delay, 55.8 ps of skew and 13.0 ps (SS) and 7.7 ps (FF) for the ``evt_*`` and ``pix_*``
registers from the mean arrival, against 324.1, 55.5, 13.5 and 8.1 ps in run 34, so routing the clock first costs the
tree nothing. The text views did not match the ones committed from run 34: the LEF obstructions end at another height,
and the Liberty figures differ by up to about 3 ps (``-80.16`` against ``-77.32`` ps on the first input check), past
the rebuilt check's 1% or 0.5 ps. The committed views must therefore be renewed from the build that is signed off.

Run 37: the clean build stops at the signal route
=================================================

Run 37 was one ``make signoff SIGNOFF_ARGS="--record -j 14"`` on a clean clone of commit ba49ba4 with an empty build
folder. Synthesis to global route took 51 minutes. The clock pass matched run 35's second trial pass for pass (184,
13, 2 and 0 violations), and the signal route then stopped as the first try of run 36 had::

   [INFO DRT-0157] Number of guides:     575877
   [ERROR DRT-0218] Guide is not connected to design for net _040853_
   Error: route.tcl, 121 DRT-0218

The guides were already in global route's order, so the order was not the cause, and commit cbef967 fixed nothing.
The second ``detailed_route`` of a session reads the guides again but not the design: the log shows no pin access
and no reading of the nets before the guides. The router therefore still worked on the design that it read in the
clock pass, where the held nets were special, and a guide of such a net has no net to belong to. Run 36 had passed because its signal route ran in a fresh
session from the clock pass's database. The run stopped there, and no figure of it goes into the README.

The route stage therefore runs each router call in an OpenROAD session of its own: the clock pass
(flow/clock_route.tcl), up to three clock repair passes (flow/clock_repair.tcl, run 38) and the signal route
(flow/route.tcl), each writing the database that the next one reads.

Run 39: the route stage in sessions, with clock repair and fixed clock wires
============================================================================

Run 39 ran ``make signoff SIGNOFF_ARGS="--record -j 14"`` at the flow of commit 1c33d0b in run 37's clone and build
folder. Synthesis to global route were up to date (their inputs are the same as at ba49ba4), so make began at the
route stage. The clock pass gave run 37's result again, and the repair passes run 38's:

=================  =========  ===================  ================================================  =======
Session            Rerouted   Router passes        Left on M2 and M3 away from the pins              Minutes
=================  =========  ===================  ================================================  =======
Clock pass         210 nets   184, 13, 2, 0        runs on 12 nets                                   31
Clock repair 1     12 nets    23, 2, 1, 0          runs on 1 net                                     33
Clock repair 2     1 net      3, 0                 none                                              40
Clock repair 3     -          -                    none, so the session ended at once                1
=================  =========  ===================  ================================================  =======

The signal route read the clock database in a session of its own and went past the point where run 37 stopped::

   [INFO DRT-0157] Number of guides:     575877
   [INFO DRT-0194] Start detail routing.
   [INFO DRT-0195] Start 0th optimization iteration.

The router's passes against run 36's (clock nets ROUTED) and run 34's (clock nets routed with the signals):

======  =========================  =======  =======
Pass    Run 39, clock wires FIXED  Run 36   Run 34
======  =========================  =======  =======
First   14,827 (46 minutes)        16,687   15,294
Second  1,215 (93 minutes)         2,128    2,044
======  =========================  =======  =======

The second pass took more than twice as long as run 34's (40 minutes), in part because the clean clone's CI ran beside
it for 17 minutes. The run was still in the signal route's third pass when this record was written, so the end of the
route, the clock-routing rule on the routed database, the spacing of signal wires beside the fixed clock wires, the
ECO, final and view stages and sign-off are not known from it. Its sign-off would in any case fail the rebuilt check,
since the committed views are run 34's. The row in signoff/pending stands with run 36's figure.

The machine that held run 39's build was replaced before its signal route ended, and its results were lost. Run 40
ran the same route stage from a clean clone and completed it (runs/r040_clean_route_sessions.rst).

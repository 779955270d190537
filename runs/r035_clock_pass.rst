=======================================
Runs 35 and 36: clock nets routed first
=======================================

Run 34 signed off, but the floorplan rule script failed its clock-routing rule. Global route kept the 210 clock nets
above the leaves on M4 to M7, and the detailed router still left 48 runs on M2 and M3 of 20 of them away from their
pins. The router reads a guide as a cost. Off-guide edges cost more, but nothing bars them, and the installed router
has no layer range for one net. These runs route the upper nets before the signals.

Run 35: clock pass trials
=========================

Both trials started from run 34's global-route database (bit for bit what a clean build gives) in a build folder of
their own, ran the stage's antenna repair, and then one ``detailed_route`` at 12 threads with only the upper nets to
route. Every other signal net was made special, which the router leaves alone, and its guides were held aside and put
back afterwards (569,551 guides). The counts below come from the rule script's clock-routing rule on the trial
database.

In the first trial the upper nets were routed alone on their guides. The pass took 22 minutes, most of it in the first
iteration, which visits every tile of the die::

   [INFO DRT-0199]   Number of violations = 182.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

With no signal wires beside them, 32 runs on M2 and M3 were still away from the pins. Most were jogs of one or two M4
tracks (0.096 um of M3 between two V3 cuts), the rest vertical runs on M3 where M5 carries the grid's straps. Crowding
by signal wires therefore causes only part of the miss.

In the second trial M2 and M3 were closed to the pass by obstructions everywhere outside windows of 1 um around every
pin of the upper nets (1,174 windows, 20,214 obstructions on each layer, built band by band between the window edges).
The pass took 30 minutes and ended with no violation. 14 runs were left, and each lies inside the window of a pin of a
neighbouring clock net, so the router took it as open track. The windows cannot be made per net, because an
obstruction holds for every net.

=============================  ====  ====  =====  =======  ==========
Routing of the upper nets      Runs  Nets  um     Longest  Under 0.5
=============================  ====  ====  =====  =======  ==========
Run 34, full route             48    20    32.3   4.32     39
Run 35, alone                  32    22    13.4   4.68     28
Run 35, alone, M2/M3 closed    14    12    4.4    2.01     12
=============================  ====  ====  =====  =======  ==========

The second form went into flow/route.tcl (commit f68b87c): the clock pass with the obstructions, which are then
removed, and the full route from the clock wires. The router keeps wires that it finds in place through its first
three passes, and after that rips up only the nets that take part in a violation.

Run 36: the full route from the clock pass
==========================================

The first try ran ``make signoff`` at f68b87c in a build folder that held run 34's results through global route. The
clock pass gave the same result as the trial, and the full route stopped at once::

   [ERROR DRT-0218] Guide is not connected to design for net _017392_

The held guides had been made again in their saved order, and a new guide goes to the head of its net's list, so
every list came back reversed (same boxes, layers and flags), and the router builds a net's guide graph from the first
guide. Commit cbef967 makes them again from the last.

The second try took the database of the second clock-pass trial, put every held net's guides back in global route's
order as commit cbef967 does, and ran the full route of flow/route.tcl on it at 12 threads (a script of the trial
that wrote 5_route.odb into the same build folder). The guides were accepted, and the route started from the clock
wires in its incremental mode.

The router's passes took longer than run 34's, the first 35 minutes against 27::

   [INFO DRT-0199]   Number of violations = 16687.
   [INFO DRT-0199]   Number of violations = 2128.
   [INFO DRT-0199]   Number of violations = 1660.
   [INFO DRT-0199]   Number of violations = 70.

Run 34's route read 15,294, 2,044, 1,667 and 73 after the same passes. The route ended with no violation after 2
hours 52 minutes (run 34's took 2 hours 17). The floorplan rule script on the routed database (before ECO and fill
checks) passed every rule but the clock-routing one::

   FAIL clock routing: 210 upper nets on M4-M7, 738 leaves on M2-M7, um: ... upper M2 93, upper M3 228,
   upper M4 2297, upper M5 2647, upper M6 410, upper M7 1, upper access 308 clknet_0_clk_core_regs 2.685 um on M3, ...

=============================  ====  ====  =====  =======  ==========
Routing of the upper nets      Runs  Nets  um     Longest  Under 0.5
=============================  ====  ====  =====  =======  ==========
Run 34, full route             48    20    32.3   4.32     39
Run 36, full route             22    18    13.5   3.68     17
=============================  ====  ====  =====  =======  ==========

The clock pass left 14 runs, so the full route's later passes ripped up and rerouted some clock nets where they took
part in a violation, and those came back with runs on M2 and M3. The miss is less than half of run 34's but still a
miss, and it stays in signoff/pending. What would close it: a clock pass that opens each window to its own net only
(for instance nets routed in groups whose windows do not overlap), and clock wires that the full route cannot rip up
(the router keeps a net whose first wire path is FIXED, which the Tcl interface here cannot encode because the
decoder's patch rectangles are not readable from it).

Not run on this database: the ECO and final stages, the sign-off command and the own clock report, so its insertion
delay, skew and slack are not known. The next step is one ``make signoff`` of the current commit on a clean clone.

====
Runs
====

Each run of the flow that decided something, in order. Timing is at the slow corner (SS, 0.63 V, 100 C) with the
constraints' 5% derates unless the column says otherwise; hold is at the fast corner. Before the clock tree the
clocks are ideal. Area is standard-cell area, from the Liberty total less the macros' 14,042 um2 at synthesis and from
the flow's report after it. A dash means the stage did not produce the figure. The records hold the tool lines behind each row.

===  =====  =======  =========================  =======  =========  ========  ========  ========  ===  ========  ======================
Run  Date   Commit   Stage reached              Cells    Setup WNS  TNS       Hold WNS  Overflow  DRC  Area um2  Record
===  =====  =======  =========================  =======  =========  ========  ========  ========  ===  ========  ======================
1    12-20  0f1639c  synthesis, TILE = 64       105,801  -          -         -         -         -    12,438    r001_trial_synthesis
2    12-20  0f1639c  synthesis, TILE = 32       61,483   -          -         -         -         -    7,325     r001_trial_synthesis
3    12-20  323f534  placement (trial netlist)  -        -197.8 ps  -608 ns   -         -         -    -         r003_first_placement
4    12-20  323f534  placement (trial netlist)  67,302   +43.5 ps   0         -         -         -    8,019     r003_first_placement
5    12-20  0c10f7c  clock tree (trial)         74,775   +15.2 ps   0         +14.7 ps  -         -    8,728     r005_first_clock_tree
6    12-20  0c10f7c  global route (trial)       74,849   -11.5 ps   -27.5 ps  +9.8 ps   0         -    8,735     r005_first_clock_tree
7    12-20  5e5faaa  synthesis, TILE = 32       60,808   -          -         -         -         -    7,174     r008_built_netlist
8    12-20  5e5faaa  placement                  66,885   +23.9 ps   0         -         -         -    7,861     r008_built_netlist
9    12-20  0c10f7c  clock tree                 74,085   +14.4 ps   0         +10.2 ps  -         -    8,524     r009_macro_clock_taps
10   12-20  ff87eaa  clock tree                 74,123   +13.6 ps   0         +14.5 ps  -         -    8,528     r009_macro_clock_taps
11   12-20  ff87eaa  clock tree, dropped        75,304   +13.6 ps   0         +14.5 ps  -         -    8,614     r009_macro_clock_taps
12   12-20  6f5cc88  clock tree                 71,503   +10.9 ps   0         +14.9 ps  -         -    8,337     r012_strip_macro_trunk
13   12-20  6f5cc88  clock tree, stopped        -        -          -         -         -         -    -         r012_strip_macro_trunk
14   12-20  6f5cc88  clock tree, dropped        71,947   +13.2 ps   0         +15.1 ps  -         -    8,369     r012_strip_macro_trunk
15   12-20  ff87eaa  global route               74,232   +1.0 ps    0         +10.0 ps  0         -    8,537     r015_routed
16   12-20  ff87eaa  detailed route             68,410   -          -         -         0         0    8,367     r015_routed
17   12-20  1e783d6  extraction                 68,410   -3.8 ps    -3.8 ps   +3.2 ps   0         0    8,367     r015_routed
18   12-20  1e783d6  sign-off, in groups        68,410   -3.8 ps    -3.8 ps   +3.2 ps   0         0    8,367     r015_routed
19   12-20  111b077  placement (CI)             -        +21.8 ps   0         -         -         -    -         r019_next_tree
20   12-20  111b077  clock tree                 71,369   +10.9 ps   0         +14.3 ps  -         -    -         r019_next_tree
21   12-20  111b077  global route               71,460   +5.8 ps    0         +10.0 ps  0         -    8,334     r019_next_tree
22   12-21  111b077  route and extraction       -        +28.4 ps   0         +1.5 ps   0         0    -         r022_routed_next_tree
23   12-21  37baadd  synthesis, frozen RTL      60,057   -          -         -         -         -    7,114     r023_rtl_freeze
24   12-21  b17edf8  IR, mesh on run 16 (copy)  -        -          -         -         -         -    -         r024_power_mesh
25   12-21  b17edf8  clock tree, stopped        -        -          -         -         -         -    -         r025_strip_macro_tree
26   12-21  b17edf8  placement                  65,846   +19.9 ps   0         -         -         -    7,774     r026_frozen_routed
26   12-21  b17edf8  clock tree                 71,403   +16.4 ps   0         +14.8 ps  -         -    8,324     r026_frozen_routed
26   12-21  b17edf8  global route               71,491   +5.3 ps    0         +10.0 ps  0         -    8,335     r026_frozen_routed
26   12-21  b17edf8  route and sign-off         65,675   -0.1 ps    -0.1 ps   +3.0 ps   0         0    8,165     r026_frozen_routed
27   12-21  5b68b3a  ECO and sign-off (PASS)    65,675   +18.1 ps   0         +3.0 ps   0         0    8,165     r027_eco_signoff
28   12-21  469430c  placement (clean)          65,846   +19.9 ps   0         -         -         -    7,774     r028_port_leaves
28   12-21  469430c  clock tree                 71,444   +16.4 ps   0         +14.8 ps  -         -    8,329     r028_port_leaves
28   12-21  469430c  global route               72,153   +4.4 ps    0         +15.7 ps  0         -    8,384     r028_port_leaves
28   12-21  469430c  route, ECO, sign-off       66,337   +14.7 ps   0         +5.3 ps   0         0    8,215     r028_port_leaves
29   12-21  62a3845  ECO and sign-off (PASS)    65,675   +18.1 ps   0         +3.0 ps   0         0    8,165     r029_eco_rerun
30   12-21  df6537c  global route, dropped      71,806   +4.8 ps    0         +15.7 ps  0         -    8,378     r030_clean_signoff
31   12-21  1764a84  placement (clean)          65,846   +19.9 ps   0         -         -         -    7,774     r030_clean_signoff
31   12-21  1764a84  clock tree                 71,201   -3.9 ps    -48.1 ps  +14.1 ps  -         -    8,323     r030_clean_signoff
31   12-21  1764a84  global route               71,689   +2.4 ps    0         +15.7 ps  0         -    8,372     r030_clean_signoff
31   12-21  1764a84  route, ECO, sign-off PASS  65,873   +16.7 ps   0         +5.6 ps   0         0    8,202     r030_clean_signoff
32   12-21  ae0eda1  ECO trials, stopped        -        -          -         +8.3 ps   -         340  -         r032_clock_rule_margins
33   12-21  0389e99  global route               75,400   +5.1 ps    0         +22.7 ps  0         -    8,641     r032_clock_rule_margins
34   12-21  ae0eda1  placement (clean)          65,846   +19.9 ps   0         -         -         -    7,774     r032_clock_rule_margins
34   12-21  ae0eda1  clock tree                 71,156   +0.1 ps    0         +14.1 ps  -         -    8,318     r032_clock_rule_margins
34   12-21  ae0eda1  global route               75,400   +5.1 ps    0         +22.7 ps  0         -    8,641     r032_clock_rule_margins
34   12-21  ae0eda1  route, ECO, sign-off PASS  69,584   +13.4 ps   0         +12.6 ps  0         0    8,471     r032_clock_rule_margins
35   12-21  f68b87c  clock pass trials          -        -          -         -         -         0    -         r035_clock_pass
36   12-21  cbef967  detailed route (trial)     -        -          -         -         -         0    -         r035_clock_pass
36   12-22  cbef967  ECO, final, views (trial)  -        +14.4 ps   0         +13.6 ps  -         -    -         r037_route_sessions
37   12-22  ba49ba4  clean build, stopped at    -        -          -         -         -         -    -         r037_route_sessions
                     the signal route
38   12-22  ba49ba4  clock repair trials        -        -          -         -         -         0    -         r038_clock_repair
39   12-22  1c33d0b  route: 1,215 after pass 2  -        -          -         -         -         -    -         r037_route_sessions
40   12-22  f40cfed  route, ECO, sign-off FAIL  69,584   +18.0 ps   0         +12.5 ps  0         0    8,471     r040_clean_route_sessions
                     (rebuilt views only)
41   12-22  d5162a0  release sign-off PASS      69,584   +18.0 ps   0         +12.5 ps  0         0    8,471     r041_release
42   12-23  204a48a  sign-off PASS, clock       69,584   +17.1 ps   0         +13.7 ps  0         0    8,471     r042_clock_spacing
                     keep-outs in the route
43   12-23  1d91060  one make signoff, PASS     69,584   +17.1 ps   0         +13.7 ps  0         0    8,471     r043_rebuild
44   12-23  1a8fc59  signal route, then paused  -        -          -         -         0         0    -         r044_frame_count_trial
45   12-23  7b00103  ECO placement, no route    +359     -          -         -         -         -    -         r044_frame_count_trial
46   12-24  506a6a1  final, views (1.1 again)   -        -          -         +13.7 ps  0         0    -         r046_rebuild_eco_route
47   12-24  7bc1425  ECO route: 0 in 5 passes   +359     -          -         -         -         -    -         r046_rebuild_eco_route
48   12-24  b7f6aa0  1.1 release bars: PASS     -        +17.1 ps   -         +13.7 ps  -         0    -         r048_eco_first_build
48   12-24  a10fc7e  ECO final, views           +360     +16.5 ps   0         +13.7 ps  -         0    8,511.5   r048_eco_first_build
49   12-26  c4d8d35  1.1 sign-off PASS          69,584   +17.1 ps   0         +13.7 ps  0         0    8,471     r049_make_signoff
49   12-26  c4d8d35  ECO sign-off FAIL          +395     +17.0 ps   0         +13.7 ps  -         0    8,515.6   r049_make_signoff
===  =====  =======  =========================  =======  =========  ========  ========  ========  ===  ========  ======================

Runs 3 to 6 used the TILE = 32 netlist of run 2, elaborated from RTL that still sized the tap table for 64 taps. Runs 7
onwards use the RTL as built, with the tap table sized by TILE. Runs 11, 13 and 14 used changes to flow/cts.tcl that
were dropped or stopped (their records give them), and runs 12 to 14 ran the clock-tree stage described in their record
on top of commit 6f5cc88. Cell counts include the 10 macros at synthesis and count placed instances (taps, endcaps and
port buffers included) from placement to global route. From run 16 on, cells and area are the sign-off command's
placed_cells and cell_area_um2, which leave out taps and fill. Run 25's tries were changes to flow/cts.tcl that were
stopped, and its record gives them. Runs 26 and 27 ran in build folders of their own, and the sign-off command read them
through a copy of signoff/verden_sra.toml whose files pointed there. Run 28 is one ``make signoff`` on a clean clone
with an empty build folder. Its sign-off failed on slew and its clock script on skew, and its clock-tree and global-
route scripts were taken back. Run 29 reran the ECO and final stages of the current scripts on run 26's routed database
in run 27's build folder. Run 30 ran the clock-tree and global-route stages of a first version of run 31's scripts from
run 26's placement in a build folder of its own. Run 31 is one ``make signoff`` on a clean clone with an empty build
folder, and gave SIGNOFF PASS. The setup column of rows 26 and 28 gave the slow corner's hold slack at placement, clock
tree and global route until run 31's record corrected it. Run 32 tried the ECO stage on run 31's routed database: hold
buffers with incremental routing were stopped at 340 violations after the first pass (the DRC column), and RVT swaps
alone took hold to +8.3 ps. Run 33 ran the clock-tree and global-route stages of 0389e99 from run 31's placement in
build folders of their own (its M6-M7 try was stopped at global route). Run 34 is one ``make signoff`` on a clean clone
with an empty build folder, and gave SIGNOFF PASS. Run 35 routed the upper clock nets alone on run 34's global-route
database, in two trials (the DRC column counts the clock pass's violations). Run 36 ran the full route from run 35's
second trial in a build folder that holds run 34's results through global route. Its ECO, final and view stages were run
on the next day by make in the same folder (the second row 36), and its sign-off was not. Run 37 is one ``make signoff``
on a clean clone of ba49ba4 with an empty build folder, which stopped at the signal route. Run 38 tried the clock repair
on run 35's clock-pass database in a folder of its own. Run 39 ran ``make signoff`` at the flow of commit 1c33d0b in run
37's clone and build folder, whose stages up to global route were current. Its build was lost with the machine before
the signal route ended. Run 40 is one ``make signoff`` on a clean clone of f40cfed with an empty build folder. Only the
rebuilt check failed, because the committed views were still run 34's, and the views were then renewed from its build.
Run 41 built d5162a0 from a clean clone with an empty build folder and gave SIGNOFF PASS under the release bars, in a
second make call on the same build, because the sign-off command does not take ``--release`` and ``--record`` together.
It is release 1.0. Run 42 is a clean clone with an empty build folder, built to the clock pass at 7b9ca33 and from the
signal route on at a9efdcf, which adds the clock keep-outs and changes no earlier stage's inputs. Its sign-off with the
record ran at 204a48a, which renews the timing models from its build, and its release sign-off at e946ee5. It is release
1.1. Run 43 is one ``make signoff`` with the record on a clean clone of 1d91060 with an empty build folder, which
repeated run 42 and its views exactly. Run 44 is one ``make signoff`` with the record on a clean clone of 1a8fc59 with
an empty build folder on a new machine. Its router passes repeated run 43's to the end of the signal route, where it was
paused and then stopped with the session. Run 45 is the release 1.2 ECO script on run 44's placed, clock-routed and
routed databases without its route, at the commits of the record. Run 46
rebuilt release 1.1 with an empty build folder on another new machine (``make gds views``); its router passes and text
views equal run 43's, and its hold figure is the ECO stage's. Run 47 is ``make eco-final`` on run 46's final database,
whose router passes after the edit went from 3,416 violations to 0 in five passes (69 minutes); the script then
stopped in its fill step, before it wrote the routed database. Run 48 found run 46's build still in the cache: its first row is release 1.1's
sign-off under the release bars on that build at b7f6aa0, and its second the ECO's build on it, routed at a10fc7e and
repaired at e2d88b9 (one RVT hold buffer and two RVT swaps), whose sign-off at e02c310 failed only on slew (70 pins at
SS); the DRC column of that row is the router's and the default draw's. Run 49 is the steps of ``make signoff`` at
c4d8d35 on a clean clone with an empty build folder on a new machine, in three make calls, so that release 1.1's
sign-off and the ECO's build ran side by side. Release 1.1 passed again. The ECO's sign-off failed on the committed
views, the bound on rerouted nets and its missing record row.


==========================================================
Runs 46 and 47: release 1.1 rebuilt, the ECO's trial route
==========================================================

The machine had been replaced again and its build cache was empty, so release 1.1's database was rebuilt before the
frame counter's ECO could start from it. Run 46 is that rebuild, ``make gds views`` at commit 506a6a1 (the flow's
inputs are those of 7bc1425, which changes only the ECO script) with an empty build folder, followed by the sign-off
command and the own checks of release 1.1. Run 47 is ``make eco-final`` at commit 7bc1425 on run 46's final database:
the edit, its placement, clock and scan steps, and the incremental route, which is the trial that finding E1 asks for.

Run 46: release 1.1 again
=========================

The build took 4 hours 18 minutes (21:50 to 02:08), on a machine with nothing else running until the ECO started at
02:07. Every router pass repeated runs 43 and 44::

   clock pass             184, 13, 2, 0 violations                     21 minutes
   clock repairs          23, 2, 1, 0, then 3, 0, then none            46 minutes
   signal route           15,257, 1,301, 713, 22, 1, 1, 0              2 hours 4 minutes

The ECO stage swapped the same 13 cells to SLVT (8.7 ps at ``u_transform.u_row_pass.write_data[14]_reg/D`` before
them) and found 13.7 ps of hold, so it added no buffer. The four text views that ``make views`` wrote are byte for byte
the ones committed in ``views/``, and the netlist has the SHA-256 that the release notes give for runs 41 and 42
(``96173e8b...``).

The sign-off command on ``signoff/verden_sra.toml``, the first whole run since the block's shared settings moved to
``signoff/verden_sra.common.toml``, was started with ``-j 3`` beside run 47. When the session had to land, 26 groups
had passed (lock, rebuilt, placement, size, design, structure, grid, equiv, lvs, crossings, electrical, parasitics,
corners, slack, exceptions, constrained, clocks, sdc, routing, macros, power, bench, coverage, ir, rtl and gatesim),
none had failed, and the DRC check had finished 47 of its 85 windows in about 55 minutes. The run was stopped there
with the session, so it gave no verdict, and the own checks of release 1.1 did not run.

Run 47: the edit and the trial route
====================================

The edit steps repeated run 45 on the routed database: 359 cells, legalized at four times the first windows, 1,643
fill cells removed and 30 kept beside upper clock wires, at most 26.98 um from their targets, the same 15 clock leaves
and chain lengths, and 1,615 nets routed again, 1,153 of them for wires over the new cells. With the wires over the
new cells found through bins of 5 um (commit 7bc1425), the steps up to the route took 2.5 minutes, against 18 minutes
in run 45.

The router's first pass, with 12 threads, read::

   [INFO DRT-0199]   Number of violations = 3416.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Corner Spacing       0      0      0      0      0      1      0      0      0      0      0
   CutSpcTbl            0      0      0      0    118      0     83      0     19      0     13
   EOL                  0     60      0     58      0     69      0      6      0     23      0
   Metal Spacing        3     64      0    109      0     71      0     13      0     21      0
   Recheck              0    119      0    124      0     72      0     17      0      1      0
   Short                0    365     25    394      9    327      9     92      0    139      0
   eolKeepOut           0    345      0    229      0    313      0     33      0     72      0
   [INFO DRT-0267] cpu time = 04:44:59, elapsed time = 00:26:32, memory = 24949.02 (MB), peak = 28609.89 (MB)

The pass covers the whole die although only 1,615 of about 70,000 nets have no wire, and its violations lie on M2 to
M6, most of them shorts and end-of-line keep-outs, where the new routes meet the kept wires of other nets. The second
pass ripped up and rerouted where the violations lay, kept wires included, and left 280::

   [INFO DRT-0199]   Number of violations = 280.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      3      0      3      0     22      0
   EOL                  0      7      6      0      4      0      0      0      0
   Metal Spacing        2      2     30      0      3      0      0      0      0
   Recheck              0     19     31      0      8      0      0      0      0
   Short                0     36     12      0      7      0      2      1      1
   eolKeepOut           0     39     23      0     16      0      0      0      3
   [INFO DRT-0267] cpu time = 05:37:13, elapsed time = 00:30:35, memory = 25905.30 (MB), peak = 29284.48 (MB)

That is a fall by a factor of 12 in one pass, where run 32's buffers went from 340 to 260. The later passes were
short, and the route converged::

   pass 1   3,416 violations   26.5 minutes
   pass 2     280              30.6 minutes
   pass 3     155               6.8 minutes
   pass 4      20               5.2 minutes
   pass 5       0               0.3 minutes
   [INFO DRT-0267] cpu time = 11:34:28, elapsed time = 01:09:27, memory = 25553.35 (MB), peak = 29319.60 (MB)

The antenna check after it passed. The script then stopped in the fill step, before it wrote the routed database::

   [ERROR DPL-0050] No fillers found for SLVTN.

Release 1.1's ECO stage swaps cells to SLVT after the fill is placed, and the placer fills a gap beside such a cell
only with fill of the same threshold voltage. From the commit after this record the script writes
``5_2_edit_routed.odb`` before the fill and offers LVT, SLVT and RVT fill. On run 47's edited database before the route
(the fill step does not read wires), the LVT fill alone gave the same DPL-0050 and the three flavours placed 1,397
fill cells and passed the placement check. The routed database was lost with the error, so the nets that the router
changed beyond the 1,615 listed, from which the bound is to be set, are not known, and the route must run again. The
trial's settings (the listed nets' wires removed, 12 threads, the clock keep-outs) are kept for that run: they
converged in the first attempt.

The same fill call stands in release 1.1's ECO stage (``flow/eco.tcl``), in the hold buffer step that no run of
release 1.1 needed. On the ECO's database that step would meet the same error if hold repair needed buffers; it is
listed and not changed, because the flow scripts stay release 1.1's.

DRC windows
===========

``scripts/drc_windows.py`` writes what each of the die's 425 windows of 10 um holds, and ``scripts/drc_coverage.py``
finds the window of each GDS file that the DRC check writes for the windows it runs on (``make drc-coverage
DRAWS="LABEL=FOLDER ..."``). On run 46's final database, 402 windows hold standard cells or signal wires and 23 hold
neither. Tried on six window files of run 46's sign-off run, the script found each file's window, failed with the 396
other windows listed as unchecked, and failed on a folder without window files. With the contents of all other windows
emptied it passed. The draws on release 1.2's GDS have not run, because that GDS does not exist yet. In run 46's
sign-off run, with three cores beside the trial route, the DRC check finished 47 of its 85 windows in about 55 minutes.

Not run
=======

The ECO's route again with the fixed fill step, its timing repair, final stage, GDS, views and sign-off, the rest of
release 1.1's sign-off run and its own checks, and any DRC draw on release 1.2's GDS.

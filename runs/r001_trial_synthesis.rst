================================
Run 1 and 2: trial synthesis
================================

Both runs are the synthesis stage of the flow (``flow/synth.tcl``, LVT cells at the slow corner, ABC mapped for
delay at 909 ps) on the RTL of commit 0f1639c. Run 1 used the default TILE = 64, and run 2 the same files
elaborated with TILE = 32 (``read_slang -G TILE=32``). Cell counts include the 10 macros. Standard-cell area is the
Liberty total less the macros' 14,042 um2.

=====================  ==========  ==========
Figure                 TILE = 64   TILE = 32
=====================  ==========  ==========
Cells                  105,801     61,483
Flip-flops             10,486      6,742
Clock gates            74          74
BUFx2 from ABC         4,305       2,671
Standard-cell area     12,438 um2  7,325 um2
Total area (Liberty)   26,480 um2  21,367 um2
Synthesis time         159 s       71 s
=====================  ==========  ==========

From ``build/synth/stat.rpt``::

   105801 2.65E+04 cells
    10486 3.06E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\verden_sra': 26480.431360

and for TILE = 32::

    61483 2.14E+04 cells
     6742 1.97E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\verden_sra': 21367.006660

Most of the difference is in the two passes: at TILE = 64 the row pass held 3,949 flip-flops and the column pass
2,858, against 898 in the master tap table and 879 in the scatter. Halving the tile halves the tap rings, the shadow
table, the row-pass products and the column-pass products and accumulators.

Decision
========

TILE = 32 comes nearest the planned 50,000 cells (11,500 over, against 55,800 over at 64), so the block is built at
TILE = 32. The count is still 23% above the plan, so the planned size is corrected in the specification to about
62,000 cells. At TILE = 64 the 10,486 flops would also have needed chains of 700 flops, over the 600 that the DFT plan
allows for 15 core chains.

Not checked in these runs: timing (no placement), and the bench at TILE = 32 (the RTL was elaborated at 32 but not
simulated).

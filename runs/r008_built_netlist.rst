=============================================
Runs 7 and 8: the built netlist, placed
=============================================

The RTL of commit 5e5faaa, built at TILE = 32 with the tap table sized by TILE, through synthesis and placement
(``make place``, flow of commit 0c10f7c, 8 threads).

===================================  =========================
Figure                               Value
===================================  =========================
Cells at synthesis (with macros)     60,808
Flip-flops                           6,294
Standard-cell area at synthesis      7,174 um2
Core                                 247.05 x 164.70 um
Die                                  249.21 x 166.86 um
Placed instances (with taps)         66,885
Standard-cell area, placed           7,861 um2
Worst clk_core slack (ideal clocks)  +23.9 ps
TNS                                  0
Longest scan chain                   415 flops (chain 0: 77)
Placement time                       13.7 min
===================================  =========================

The tap table at 32 entries takes 675 cells fewer than the trial netlist of run 2. The worst paths are the
column-pass carry-save trees, as in run 4, ending at slice registers fixed in their columns::

   Path Group: clk_core
                                 23.9   slack (MET)

``make rules`` passes all 19 rules on this database, and its bad copies fail as intended::

   PASS outline area: core 40689 um2 for 21522 um2 of synthesized cells and macros, 1.00 of the 53% size; standard cells 7861 um2, 35.2% of the free core area
   PASS pin sides: south 124 west 34 east 66, clk_core 0.015 um from the middle
   PASS scan length: longest chain 415 flops, limit 600
   PASS slice columns: 2776 registers of 8 row-pass and 8 column-pass slices, 0 misplaced
   bad inputs: every defect caught

The first attempt of this run stopped in pin placement, because the 66 pixel pins did not fit the 30 um of east edge
between the macro bands at a pin spacing of 0.5 um on M4 alone (PPL-0111). The spacing is now 0.3 um.

Not checked: the clock tree and routing of this netlist.

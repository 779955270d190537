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

   Startpoint: u_transform.u_col_pass.value_q[12]_reg
   Endpoint: u_transform.u_col_pass.g_slice[6].u_slice.partial_sum_q[13]_reg
   Fanout    Cap   Slew  Delay   Time   Description
        1    1.4   30.7   59.7   59.7 ^ u_transform.u_col_pass.value_q[12]_reg/QN (SDFHx1_ASAP7_75t_L)
        4   21.9   53.1   32.0   91.8 ^ place6397/Y (BUFx6f_ASAP7_75t_L)
       21   31.7   75.0   58.3  150.0 ^ place6391/Y (BUFx6f_ASAP7_75t_L)
       21   40.6   97.6   62.9  213.0 ^ place6390/Y (BUFx6f_ASAP7_75t_L)
        4    3.8   73.8   67.9  280.8 v _081990_/Y (NOR2x1_ASAP7_75t_L)
   ...
        1   10.3   47.9   37.4  811.6 ^ place4302/Y (BUFx3_ASAP7_75t_L)
                   53.9    9.3  820.9 ^ u_transform.u_col_pass.g_slice[6].u_slice.partial_sum_q[13]_reg/D (SDFHx1_ASAP7_75t_L)
                         -27.0  882.0   clock uncertainty
                         -37.3  844.7   library setup time
                                 23.9   slack (MET)

The value register feeds the partial products of all 8 column slices, and its buffer tree takes 153 ps of the
path. A copy of the value register for each slice would recover most of it, if a later stage needs the margin.

``make rules`` passes all 19 rules on this database, and its bad copies fail as intended::

   PASS outline area: core 40689 um2 for 21522 um2 of synthesized cells and macros, 1.00 of the 53% size; standard cells 7861 um2, 35.2% of the free core area
   PASS pin sides: south 124 west 34 east 66, clk_core 0.015 um from the middle
   PASS scan length: longest chain 415 flops, limit 600
   PASS slice columns: 2776 registers of 8 row-pass and 8 column-pass slices, 0 misplaced
   bad inputs: every defect caught

The first attempt of this run stopped in pin placement, because the 66 pixel pins did not fit the 30 um of east edge
between the macro bands at a pin spacing of 0.5 um on M4 alone (PPL-0111). The spacing is now 0.3 um.

Not checked: the clock tree and routing of this netlist.

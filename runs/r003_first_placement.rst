==========================================
Run 3 and 4: first placements at TILE = 32
==========================================

Both runs took the TILE = 32 netlist of run 2 through the floorplan and placement stages (``make place``, 8 threads,
slow corner, ideal clocks) on the flow of commit 323f534.

Run 3
=====

Placement finished, but the report stage stopped on a script error (``dbBox`` methods called on the core
``Rect``), and the database was lost because it was written after the report. The timing report that had printed
was read before the fix::

   wns max -197.8
   tns max -608380.9
   Startpoint: scan_mode (input port clocked by clk_fabric)
   Endpoint: u_accumulate.u_scatter.g_lane[2].u_lane.saturate_reg
                               909.0  909.0   max_delay
                              -197.8   slack (VIOLATED)

The worst paths all started at ``scan_mode`` and ``scan_en``. Both had an input delay against clk_fabric (625 ps, a
quarter of its period) added to the one against clk_core, so their paths into clk_core registers were held to the
909 ps fabric-to-core crossing bound with 625 ps already spent. The controls are static in functional use, so they
are now timed against clk_core alone. Their paths into clk_fabric registers fall under the core-to-fabric bound.

Register-to-register paths met timing in this run. The worst clk_core path had 48.7 ps of slack.

Run 4
=====

With the constraint and the report fixed::

   wns max 0.0
   tns max 0.0
   Path Group: clk_core
   Startpoint: u_transform.u_col_pass.value_q[12]_reg
   Endpoint: u_transform.u_col_pass.g_slice[4].u_slice.partial_carry_q[23]_reg
                              43.5   slack (MET)
   standard cells: 67302 instances, 8019 um2, 35.5% of the free core area

The worst paths are the column-pass carry-save trees, fed from the value register through a buffer tree of fanout 22
and ending at slice registers fixed in their columns. The last gate drives 10 fF of wire to the slice column (58.9
ps). ``signoff run --early`` on this database passed its lock, placement (taps), sdc, constrained and exceptions checks.

========================  ==========  ==========
Figure                    Run 3       Run 4
========================  ==========  ==========
WNS, all groups (slow)    -197.8 ps   0.0 ps
Worst clk_core slack      48.7 ps     43.5 ps
TNS                       -608 ns     0
Standard cells            not saved   67,302
Placement time            12.7 min    11.6 min
========================  ==========  ==========

Not checked: hold (no clock tree), routing congestion, and the bench on this netlist.

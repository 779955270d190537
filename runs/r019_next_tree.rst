=====================================================
Runs 19 to 21: the current flow through global route
=====================================================

Commit 111b077 (the strip-macro trunk of run 12, scan flops usable by the repair, a 10% slew margin) through
placement, clock tree and global route into a separate build folder, beside the routed database of run 16. Run 19 is
the placement of the CI run on a clean clone, which took 15 minutes in all::

   Path Group: clk_core
                                 21.8   slack (MET)

Run 20, the clock tree, on placement parasitics::

   cts: strip macro trunk from clknet_1_0_0_clk_core_regs, latest strip macro at 356.0 ps
   cts: strip macro trunk from clknet_0_clk_core_regs, latest strip macro at 309.1 ps
   [INFO RSZ-0032] Inserted 3052 hold buffers.
   clk_core    slow     6227    264.8    313.5    346.6     81.8
   PASS clk_core insertion delay, slow: 346.6 ps, limit 350 ps
   FAIL clk_core skew, slow: 81.8 ps, limit 80 ps
   PASS evt/pix registers from the mean clk_core arrival, slow: 14.8 ps, limit 45 ps

Run 21, global route::

   Total          4579433        747171           16.32%             0 /  0 /  0

==========================  =========  =========
Figure                      Run 15     Run 21
==========================  =========  =========
Setup WNS, slow             +1.0 ps    +5.8 ps
Hold WNS, fast              +10.0 ps   +10.0 ps
Instances                   74,232     71,460
Insertion delay, slow       383.3 ps   346.6 ps
Skew, slow                  117.0 ps   81.8 ps
==========================  =========  =========

The new tree meets the insertion delay with 3.4 ps to spare and misses the skew by 1.8 ps, on placement parasitics.
It has not been routed or extracted, so the routed figures of run 18 still stand for sign-off. Detailed routing of
this database takes about 80 minutes and was left for the next pass.

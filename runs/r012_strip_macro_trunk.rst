=================================================
Runs 12 to 14: a clock trunk for the strip macros
=================================================

Runs 9 to 11 left the strip macros as the latest clk_core sinks, because no branch of the register tree passes
their clock pins. These runs give the eight strip macros a trunk of their own below the north band, fed from a level
of the register tree chosen by measured arrival. Each started from the placed database of run 8, with the flow of
commit 6f5cc88 and the stage as described, and is judged by ``scripts/clock_report.tcl`` at the slow corner on
placement parasitics.

Run 12 put one BUFx12 at the middle of the band's lower edge, driving a BUFx8 beside each strip macro pin, and fed
it from the level whose nearest net brought the latest strip macro nearest the median register (311.7 ps) without
passing it by more than 10 ps. The transpose macros kept a BUFx8 fed from one level above their nearest leaf::

   cts: strip macro trunk from clknet_1_0_0_clk_core_regs, latest strip macro at 356.2 ps
   cts: strip macro trunk from clknet_0_clk_core_regs, latest strip macro at 309.3 ps
   [INFO RSZ-0032] Inserted 3163 hold buffers.
   clk_core    slow     6227    264.9    312.4    349.8     84.8
   PASS clk_core insertion delay, slow: 349.8 ps, limit 350 ps
   FAIL clk_core skew, slow: 84.8 ps, limit 80 ps

The clock-net repair that follows split the 214 um trunk net, so the strip macros spread from 264.9 ps (bank 2 of
buffer A) to 320.8 ps (bank 0 of buffer A). The latest sink is now a tap-table register behind its clock gate (349.8
ps), and the earliest a strip macro. With the macros on time, hold repair needed 3,163 buffers, against 5,786.

Run 13 split the trunk in two, one for banks 0 and 1 and one for banks 2 and 3, so that the repair would leave the
nets alone, and fed the clock buffers and gates whose registers arrived over 20 ps late from one level higher. The
10 ps rule then chose the net of the first tree buffer (latest strip macro 269.8 ps, 42 ps early), and the run was
stopped.

Run 14 chose the level nearest the median in either direction (clknet_1_0_0, latest strip macro 323.4 ps). The two
trunks added to that level-1 net slowed its other branches::

   [INFO RSZ-0032] Inserted 3608 hold buffers.
   clk_core    slow     6227    266.3    316.2    356.3     90.0
   clk_core    slow   latest   u_transform.u_row_pass.g_slice[2].u_slice.sum_q[19]_reg/CLK

===================================  =======  =======  =======
Figure (slow corner)                 Run 10   Run 12   Run 14
===================================  =======  =======  =======
Insertion delay, latest sink         383.3    349.8    356.3
Skew over registers and macros       117.0    84.8     90.0
Port registers from the mean         16.2     15.0     -
Setup WNS after repair               +13.6    +10.9    +13.2
Hold buffers                         5,786    3,163    3,608
===================================  =======  =======  =======

Run 12's stage is kept in the flow. The routing runs that follow started from run 10's tree, before these runs.
What is left of the skew is the register tree itself: the scatter-lane forward registers in the north channels at
265 ps and the gated tap-table words at up to 350 ps. Balancing those branches without loading the trunk levels, and
a trunk net that the repair does not split, are the next steps.

Not checked: extracted parasitics and routing for runs 12 to 14.

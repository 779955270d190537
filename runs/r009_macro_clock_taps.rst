===================================================
Runs 9 to 11: macro clock pins on the register tree
===================================================

The built netlist of run 8 through the clock-tree stage, three ways of joining the ten macro clock pins to the
register tree after it is built. Every figure is from ``scripts/clock_report.tcl`` at the slow corner, on placement
parasitics, after setup and hold repair.

Run 9 joined each macro pin directly to the leaf net whose driver was nearest (flow of commit 0c10f7c). The leaf
drivers stood 16 to 58 um from the pins, so the macros came last::

   clk_core    slow     6227    266.2    311.9    385.7    119.5
   clk_core    slow   latest   u_accumulate.u_strip_buffer.g_buffer[0].g_bank[2].u_sram.u_macro/clk
   11   63.9  114.4   61.0  328.6 ^ clkbuf_leaf_109_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
             147.0   57.1  385.7 ^ u_accumulate.u_strip_buffer.g_buffer[0].g_bank[2].u_sram.u_macro/clk (fakeram_256x128)

Run 10 gave each macro pin a BUFx8 of its own in the channel, fed from the net one level above that leaf (commit
ff87eaa). The pin's slew fell from 147 to 39 ps, but the wire from the level-5 driver to the buffer cost 45 to 65 ps,
and the macros still came last::

   clk_core    slow     6227    266.3    312.5    383.3    117.0
   28   59.3   72.0   47.4  273.3 ^ clkbuf_5_15__f_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
    1   25.5   51.6   95.9  369.3 ^ u_accumulate_u_strip_buffer_g_buffer_0_g_bank_2_u_sram_u_macro_clkbuf/Y (BUFx8_ASAP7_75t_L)

Run 11 moved each macro's buffer up the tree, one level a round, while the macro arrived more than 15 ps after the
median register, and fed the clock buffers and gates whose registers arrived more than 20 ps late from one level
higher. The levels above 5 are far from the north band, so the macros spread from 284 to 366 ps before repair, and
after hold repair (6,966 buffers, against 5,786 in run 10) the latest macro reached 419 ps and the pixel-port
registers left their window::

   clk_core    slow     6227    266.3    314.2    419.0    152.7
   FAIL evt/pix registers from the mean clk_core arrival, slow: 49.3 ps, limit 45 ps

Run 11's script was dropped, and the flow keeps run 10's.

===================================  =======  =======  =======
Figure (slow corner)                 Run 9    Run 10   Run 11
===================================  =======  =======  =======
Insertion delay, latest sink         385.7    383.3    419.0
Skew over registers and macros       119.5    117.0    152.7
Median register arrival              311.7    311.7    311.7
Port registers from the mean         15.6     16.2     49.3
Hold buffers                         -        5,786    6,966
===================================  =======  =======  =======

The registers alone span 266 to 350 ps in every run. The earliest are the scatter-lane forward registers in the
north channels and the latest are the tap-table words behind their clock gates, so the register tree is itself at
the skew limit. The macro pins sit mid-height on the channel side of the strip macros, up to 240 um of Manhattan
distance from the clock pin, where no level of the tree below the leaves passes. A tap of their own, a buffer near
the channels fed from the trunk at a level chosen by its measured arrival, is the next thing to try, with the gated
branches balanced in the same pass.

Not checked: extracted parasitics (all three are on placement estimates), and the fast corner beyond the table in
the report.

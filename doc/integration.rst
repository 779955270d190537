============================
Verden-SRA integration notes
============================

``verden_sra`` is handed to the top level as a hard block. This document gives what the top needs to place, clock,
power and time it. The behaviour at the ports is in the Verden-SRA interface specification, and the internal design
in the Verden-SRA block specification. The block is not signed off yet, so every figure below names the run that gave
it, and the views are those of that run.


Views
=====

``make views`` writes the hand-off views into ``build/flow/views`` from the final database.

=====================  ====================================================================================
File                   Contents
=====================  ====================================================================================
verden_sra.gds         layout, with the fakeram macros as empty cells (the platform has no layout of them)
verden_sra.lef         abstract, pins on M4 (west and east) and M5 (south), supply pins on M9
verden_sra_slow.lib    timing model at SS, 0.63 V, 100 C, written with only the slow corner loaded
verden_sra_fast.lib    timing model at FF, written with only the fast corner loaded
verden_sra.v           netlist without tap, fill and decap cells
verden_sra.spef        parasitics extracted with the platform's rules
verden_sra.sdc         the functional-mode constraints as signed off
=====================  ====================================================================================

The timing models are written with no drive on the inputs, so the top's own driver is added once. Figures that rest
on the macros' typical-only timing are estimates.


Outline and pins
================

The outline is not fixed until RTL freeze. In run 16 the die is 249.21 x 166.86 um with a core of 247.05 x 164.70 um
and a margin of 1.08 um. The event pins are on the west edge below the strip macros, the pixel pins on the east edge
between the two macro bands, and the AHB-Lite, clock, reset and scan pins on the south edge, with ``clk_core`` at the
middle of it. The north edge has no pins, so the block can abut its neighbour there.


Clock
=====

``clk_core`` enters at the middle of the south edge. The port budgets count from the mean clk_core arrival at the
registers, so the top balances the block against the front end and the fraction accumulator at that point. On the
routed database (run 18) sign-off measured a mean arrival of 268.4 ps at the slow corner, 200.2 ps at the typical and
161.8 ps at the fast, and a skew of 89.6 ps. The insertion-delay report of ``make clock-report`` gives the latest
sink at 361.7 ps at the slow corner, against the 350 ps that the specification allows. Both clock targets are open.

``clk_fabric`` is the AHB-Lite HCLK and is asynchronous to ``clk_core``. Its mean arrival is 69.7 ps at the slow
corner.


Power
=====

The block's supply pins are the VDD and VSS straps on M9, 1.6 um wide, every 10.8 um for each net. The IR analysis
feeds each rail at bump sites on every fourth M9 strap of the rail (43.2 um apart) in rows 50 um apart, with the rows
of VDD and VSS 25 um apart, 18 sites for VDD and 15 for VSS. Each bump is taken as a 16 um pad on the strap of its
rail, fed at five points along 16 um of it. The top must place bumps of that size at that pitch or closer, or repeat
the analysis. The drop of the top's own grid adds to the block's.

Test
====

Scan has 16 chains, chain 0 on clk_fabric (77 flops) and chains 1 to 15 on clk_core (414 or 415 flops each). In
shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 100 MHz. ``scan_mode`` takes ``rst_core_n``
past the reset synchronizer. ASAP7's scan flop has only an inverted output, so a chain of odd length returns its
pattern inverted. ``build/flow/scan_chains.txt`` lists each chain's flops in shift order.

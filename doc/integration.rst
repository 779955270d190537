============================
Verden-SRA integration notes
============================

``verden_sra`` is handed to the top level as a hard block. This document gives what the top needs to place, clock,
power and time it. The behaviour at the ports is in the Verden-SRA interface specification, and the internal design in
the Verden-SRA block specification. The block gives SIGNOFF PASS in run 31, built by one ``make signoff`` from a clean
checkout, and every figure below names the run that gave it.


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

The outline was fixed at RTL freeze (run 23). The die is 248.832 x 166.590 um (41,453 um2), with a core of 246.672
x 164.430 um and a margin of 1.08 um. The event pins are on the west edge below the strip macros, the pixel pins on the east edge
between the two macro bands, and the AHB-Lite, clock, reset and scan pins on the south edge, with ``clk_core`` at the
middle of it. The north edge has no pins, so the block can abut its neighbour there.


Clock
=====

``clk_core`` enters at the middle of the south edge. The port budgets count from the mean clk_core arrival at the
registers, so the top balances the block against the front end and the fraction accumulator at that point. On the
routed database of run 31 sign-off measures a mean arrival of 287.4 ps at the slow corner, 214.0 ps at the typical and
172.2 ps at the fast, and puts every register within 36.5 ps of that mean at the slow corner. The insertion-delay
report (runs/r031_clock_report.txt, written by ``make clock-report``) gives the latest sink at 331.9 ps and a skew of
62.3 ps at the slow corner, against the 350 ps and 80 ps that the specification allows. The ``evt_*`` and ``pix_*``
registers are on leaves of their own and come within 15.5 ps of the mean at the slow corner.

``clk_fabric`` is the AHB-Lite HCLK and is asynchronous to ``clk_core``. Its mean arrival is 71.6 ps at the slow
corner.


Timing
======

The views of run 31 carry 16.7 ps of setup slack inside the block at the slow corner and 5.6 ps of hold at the fast
corner, the latter on a scan path into the row pass's shadow tap registers. A top that times the block flat may find
hold a few ps worse than the block alone, so that path is the first to check there. Twenty-seven cells on two row-pass
paths are SLVT, swapped in by the ECO stage, and the GDS carries their SLVT layouts.

Power
=====

The block's supply pins are the VDD and VSS straps on M9, 1.6 um wide, every 10.8 um for each net. The IR analysis
feeds each rail at bump sites on every fourth M9 strap of the rail (43.2 um apart) in rows 50 um apart, with the rows
of VDD and VSS 25 um apart, 18 sites for VDD and 15 for VSS. Each bump is taken as a 16 um pad on the strap of its
rail, fed at five points along 16 um of it. The top must place bumps of that size at that pitch or closer, or repeat
the analysis. At 73.1 mW (run 31, the sustained workload at 909 ps, with 2.0 mW for each 256x128 macro and 1.5 mW
for each 64x256 macro on top of their Liberty power) the static drop is 0.90% on VDD and 1.82% on VSS, within the 3%
that the specification gives the block. The drop of the top's own grid adds to it.

Test
====

Scan has 16 chains, chain 0 on clk_fabric (77 flops) and chains 1 to 15 on clk_core (414 or 415 flops each). In
shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 100 MHz. ``scan_mode`` takes ``rst_core_n``
past the reset synchronizer. ASAP7's scan flop has only an inverted output, so a chain of odd length returns its
pattern inverted. ``build/flow/scan_chains.txt`` lists each chain's flops in shift order.

================================================================
Run 42: clock rule spacing kept by keep-outs in the signal route
================================================================

Run 40's record found 27 short runs of upper clock nets on M4 and M5, each within 2 um of its own pins, at the minimum
spacing of 24 nm from a signal wire, where the clock rule asks for 48 nm. The cause is in the detailed router: it
reads a net whose wire is FIXED as fixed shapes, and its spacing check applies a non-default rule's spacing only to
shapes that are not fixed. In the signal route the clock wires are fixed, so a signal wire beside them was held
to the layer's spacing alone. The router's own taper, which drops the rule near a pin, covers only the access layer
and the one above it within three tracks, so it does not explain runs on M4 and M5.

The fix keeps the clock wires fixed and surrounds each upper wire and via on M4 to M7 with an obstruction for the
signal route. Each obstruction reaches by the rule's spacing less the layer's (24 nm on M4 and M5, 32 nm on M6 and
M7), so a wire that keeps the layer's spacing from it keeps the rule's spacing from the clock wire. An obstruction that
would come within the layer's spacing of another net's pin is left out, and the obstructions are removed before the
database is written. The ECO stage does the same around its incremental route. The rule script has a new rule,
``clock spacing``, which measures on the routed database the distance from every wire and via of an upper net on M4
to M7 to the wires, vias and straps of every other net, and fails on a copy with a wire beside a clock run at the
layer's spacing.

Run 42 is a clean clone with an empty build folder. Make built it to the clock pass at commit 7b9ca33, whose only
change from d5162a0 is that the clock pass and repairs became a stage of their own (``make clock-route``). The clone
then moved to commit a9efdcf, which adds the keep-outs, the rule and the macro lines of the clock report, and make
found every stage up to the clock pass current by the content of its inputs and went on from the signal route.

Route stage
===========

The clock pass and repairs repeated run 41's passes exactly. The signal route took 13 minutes less than run 41's.

==================  =========================================  =========================================
Session             Run 41 router passes (violations)          Run 42 router passes (violations)
==================  =========================================  =========================================
Clock pass          184, 13, 2, 0                              184, 13, 2, 0
Clock repair 1      23, 2, 1, 0 (12 nets)                      23, 2, 1, 0 (12 nets)
Clock repair 2      3, 0 (1 net)                               3, 0 (1 net)
Signal route        14,827, 1,215, 705, 39, 7, 7, 0 (118 min)  15,257, 1,301, 713, 22, 1, 1, 0 (105 min)
==================  =========================================  =========================================

The signal route log::

   clock keep-outs: 6215 on 210 nets, 0 left out over pins

3,978 of them are on M4, 2,182 on M5 and 55 on M6. None is on M7, where no upper net runs. The ECO stage added no
hold buffer (worst hold 13.7 ps against its 12.0 ps margin), so it did not route and the final database keeps the
signal route's wires.

The rule script on the final database::

   PASS clock spacing: 210 upper nets, 541786 pairs, 0 closer than the rule; M4 rule 48 nm, closest 48 nm, M5 rule
   48 nm, closest 50 nm, M6 rule 64 nm, closest 126 nm, M7 rule 64 nm, no other metal near

and on the copy with a wire beside a clock run (check_rules_bad.sh)::

   defect clock_spacing: FAIL clock spacing: 210 upper nets, 541794 pairs, 5 closer than the rule; M4 rule 48 nm,
   closest 24 nm, ... clknet_5_16__leaf_clk_core_regs to spacing_probe 24 nm on M4 at 118.356 12.864, ...

The pairs are the upper nets' metal against every other net's metal within 2 um squares, including the grid straps.
Pins are not counted. On M2 and M3 the upper nets reach their pins inside the 1 um windows, and the rule script does not
measure the spacing there.

Sign-off
========

``make signoff SIGNOFF_ARGS="--record -j 14"`` in the same clone, after the timing models had been renewed from this
build (commit 204a48a), rebuilt nothing and gave::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  routing      6 of 6 items passed, 900 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 88 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS verden_sra: 30 passed; not applicable: frozen, antenna, levels, record

The routing check's note is the gap that the ``clock spacing`` rule covers. The floorplan, scan, slice,
clock-routing and clock-spacing rules, scan shift through all 16 chains, the four-state reset simulation, the clock
report, the cell share and the Liberty check passed beside it, and each failed on its bad input. The record changed in
four figures: setup slack, hold slack, power and wire length. The LEF, the SDC and the netlist are byte for byte run
41's, and the two timing models changed with the signal wires.

The DRC deck ran, as in run 41, on 85 of the die's 425 windows of 10 um, the share that the command takes on a die of
this size. It judged no marker, and found 56,164 markers in 15 rules that stock blocks break too, against 55,513 in 14
rules in run 41. Which rule is new was not found, because run 41's marker file was lost with its build folder.

After the record and the documents were committed (e946ee5), ``signoff run signoff/verden_sra.toml --release -j 14``
on the same build compared the 14 recorded figures with that record, all equal, and gave::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS verden_sra: 31 passed; not applicable: frozen, antenna, levels

This is release 1.1. The own checks were not run again in that call, since none of their scripts or inputs changed.

Figures
=======

==========================================  ================  ================
Figure                                      Run 41            Run 42
==========================================  ================  ================
Sign-off                                    PASS (release)    PASS (record)
Setup slack, func SS                        +18.0 ps          +17.1 ps
Hold slack, func FF                         +12.5 ps          +13.7 ps
clk_core insertion delay, SS                324.8 ps          322.6 ps
clk_core skew, SS                           55.5 ps           57.8 ps
Strip macros, spread SS / FF                1.0 / 0.9 ps      1.0 / 0.8 ps
evt/pix registers from the mean, SS / FF    13.0 / 7.6 ps     12.4 / 7.2 ps
Port registers from the mean (sign-off)     30.9 ps           32.4 ps
Global-route overflow                       0                 0
Routing violations after detailed route     0                 0
Upper clock nets, M2/M3 runs away from pin  none              none
Upper-net metal nearer than the rule        27 (run 40)       0
SLVT cells (ECO)                            13                13
Hold buffers (ECO)                          0                 0
Power at the workload (estimate)            73.2 mW           73.2 mW
Static IR drop VDD / VSS                    0.84 / 1.92%      0.84 / 1.92%
Liberty check, largest difference SS / FF   12.7 / 10.3 ps    12.9 / 10.1 ps
Wire length                                 438,878 um        439,248 um
==========================================  ================  ================

The clock wires above the leaves are the same in both runs, so the changes in insertion delay and skew come from the
leaf wires and the signal wires beside the clock nets, which the signal route laid out differently. The strip-macro
spread is now a line of the clock report. Run 41's came from a diagnosis script outside the repository. The layout
picture, drawn again from run 42's final database, is byte for byte the committed one, because it shows cells and
macros and no wires.

Not checked
===========

The before figure comes from run 40's diagnosis script, which measured wire segments only, without vias. The new rule
was not run on a database routed without the keep-outs, because none was at hand, so the two counts come from different
measures. The spacing on M2 and M3 inside the pin windows is not measured, and pins of other nets are not counted. The
rule script's own runtime on the final database was about half a minute.

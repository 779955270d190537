============================
Run 41: release 1.0 sign-off
============================

Run 41 built commit d5162a0 from a clean clone with an empty build folder and signed it off under the release bars. It
was started as one ``make signoff SIGNOFF_ARGS="--release --record -j 14"``. Make built the design from the RTL to GDS
and the views in 4 hours 7 minutes (run 40 took 4 hours 1 minute, and a CI run shared the machine for the first 16
minutes here). The sign-off command then refused the two options together before it ran any check::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's own scripts ran after it in the same make call and passed. In the same clone and build folder,
``make signoff SIGNOFF_ARGS="--release -j 14"`` then found every stage current by the content of its inputs, rebuilt
nothing, and ran the sign-off command with the release bars and the own scripts. The record was written afterwards by
``signoff run signoff/verden_sra.toml --record -j 14`` in a run of its own, with its own output folder.

Route stage
===========

The route stage repeated run 40 pass for pass, and every figure below equals run 40's.

==================  =========================================  =======
Session             Router passes (violations)                 Minutes
==================  =========================================  =======
Clock pass          184, 13, 2, 0                              21
Clock repair 1      23, 2, 1, 0                                21
Clock repair 2      3, 0                                       22
Clock repair 3      none needed                                1
Signal route        14,827, 1,215, 705, 39, 7, 7, 0            118
==================  =========================================  =======

Sign-off
========

::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 87 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS verden_sra: 31 passed; not applicable: frozen, antenna, levels

The record check compared the run's 14 recorded figures with the record committed at d5162a0, which is run 40's, and
each was equal. The four committed text views are byte for byte the ones that this run built. The floorplan, scan, slice
and clock-routing rules, scan shift through all 16 chains, the four-state reset simulation (3 phases), the clock report,
the cell share and the Liberty check passed, and each also failed on its bad input.

The record run ended with ``SIGNOFF PASS verden_sra: 30 passed; not applicable: frozen, antenna, levels, record`` and
wrote runs/signoff.csv byte for byte as committed, so the record at d5162a0 is run 41's as well as run 40's. Its routing
check notes that nets with a non-default rule were held to the LEF's spacing, not to that rule's, which is the gap
listed below.

==========================================  ================  ================
Figure                                      Run 40            Run 41
==========================================  ================  ================
Sign-off                                    FAIL (rebuilt)    PASS (release)
Setup slack, func SS                        +18.0 ps          +18.0 ps
Hold slack, func FF                         +12.5 ps          +12.5 ps
clk_core insertion delay, SS                324.8 ps          324.8 ps
clk_core skew, SS                           55.5 ps           55.5 ps
Strip macros, spread SS / FF                not measured      1.0 / 0.9 ps
evt/pix registers from the mean, SS / FF    13.0 / 7.6 ps     13.0 / 7.6 ps
Port registers from the mean (sign-off)     30.9 ps           30.9 ps
Global-route overflow                       0                 0
Routing violations after detailed route     0                 0
Upper clock nets, M2/M3 runs away from pin  none              none
SLVT cells (ECO)                            13                13
Hold buffers (ECO)                          0                 0
Power at the workload (estimate)            73.2 mW           73.2 mW
Static IR drop VDD / VSS                    0.84 / 1.92%      0.84 / 1.92%
Liberty check, largest difference SS / FF   12.7 / 10.3 ps    12.7 / 10.3 ps
Wire length                                 438,878 um        438,878 um
==========================================  ================  ================

The strip-macro spread was read by a diagnosis script outside the flow, which loads the final database with its SPEF
under the functional constraints and takes the latest clk_core arrival at the clock pins of the eight strip-buffer
macros: 269.7 to 270.7 ps at SS and 160.9 to 161.8 ps at FF (run 34: 269.2 to 270.3 ps at SS).

Views
=====

The SHA-256 of the seven views that this run built are in the release notes, which also say why the GDS and SPEF
checksums change with every build. The netlist was not compared with another build.

Not checked in this run
=======================

The spacing of the clock rule at pin access was not measured again, because the diagnosis script of run 40 was lost
with that machine. The route repeated run 40's passes and the rule script gave the same wire lengths per layer, so the
27 stubs found in run 40 are expected to be there still.

=====================================================
Run 43: release 1.1 rebuilt in one make call
=====================================================

Run 42 built release 1.1 in two make calls across a change of the signal route, and signed it off at a later commit.
Run 43 repeats it in one call: ``make signoff SIGNOFF_ARGS="--record -j 14"`` on a clean clone of commit 1d91060 with
an empty build folder, from the RTL to GDS, the views, the sign-off command and the project's own checks. Seven
further draws of the DRC deck's windows ran beside it on run 42's GDS, and the clock spacing rule was extended to pins
and to pin access on M2 and M3.

Build and sign-off
==================

The make call took 4 hours 54 minutes (06:07 to 11:01), with DRC draws on three cores beside it for most of that time.
Every router session repeated run 42's passes:

==================  =========================================  =========================================
Session             Run 42 router passes (violations)          Run 43 router passes (violations)
==================  =========================================  =========================================
Clock pass          184, 13, 2, 0                              184, 13, 2, 0
Clock repair 1      23, 2, 1, 0 (12 nets)                      23, 2, 1, 0 (12 nets)
Clock repair 2      3, 0 (1 net)                               3, 0 (1 net)
Signal route        15,257, 1,301, 713, 22, 1, 1, 0            15,257, 1,301, 713, 22, 1, 1, 0
==================  =========================================  =========================================

The ECO stage swapped the same 13 cells to SLVT and added no hold buffer (worst hold 13.7 ps against its 12.0 ps
margin). The sign-off command gave::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 725 s
   SIGNOFF PASS verden_sra: 30 passed; not applicable: frozen, antenna, levels, record

and wrote a record equal to the committed one in all 14 figures. The floorplan, scan, slice, clock-routing and
clock-spacing rules, scan shift through the 16 chains, the four-state reset simulation, the clock report, the cell
share and the Liberty check passed beside it, and each failed on its bad input. The LEF, both timing models, the SDC
and the netlist are byte for byte run 42's (the SHA-256 in the release notes). The GDS and SPEF, which carry the time
of writing, have other checksums, and their content was not compared with run 42's.

``signoff run signoff/verden_sra.toml --release -j 13`` at commit 9241347 on the same build, with the extended rule
script, compared the 14 recorded figures, all equal, and gave::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS verden_sra: 31 passed; not applicable: frozen, antenna, levels

The extended rule script on run 43's final database at that commit passed all 21 rules, with the clock spacing line
equal to run 42's below.

Clock spacing at pins
=====================

The ``clock spacing`` rule now also measures macro pins, block pins and unconnected macro pins on M4 to M7, and counts
on M2 and M3, where the rule is tapered at pin access, the pairs nearer than twice the layer's spacing without judging
them. A new bad input, a block pin beside a clock run at the layer's spacing, is caught (24 nm against 48 nm). Run on
the final databases of runs 41 and 42 with the same script (commit 9241347)::

   run 41: FAIL clock spacing: 210 upper nets, 548298 pairs, 81 closer than the rule; M4 rule 48 nm, closest 24 nm,
           M5 rule 48 nm, closest 24 nm, ...; pin access 1586 pairs under twice the layer spacing
   run 42: PASS clock spacing: 210 upper nets, 542005 pairs, 0 closer than the rule; M4 rule 48 nm, closest 48 nm,
           ...; pin access 1641 pairs under twice the layer spacing, M2 closest 18 nm, M3 closest 18 nm

Run 41 was routed without the clock keep-outs, so this is the before-and-after count by one measure. Run 42 has 219
more pairs than before the pins were counted, none nearer than the rule.

DRC windows
===========

The deck checks 85 of the die's 425 windows in each sign-off run, drawn with a weight for the wires that a window
holds. ``signoff run signoff/verden_sra.toml --only drc --seed N -j 3`` on run 42's GDS, for seeds 1 to 6 and 9, each
passed with no marker judged. With the default draw of runs 42 and 43 they cover 194 of the 425 windows, counted from
the extents of the windows' GDS files. The markers of all eight draws lie in 17 rules that stock blocks break too.

The rule that was new in run 42's marker count, LIG.LISD.S.7 (232 markers, with 58 of its 78 V0.S.1 markers), lies in
one window that run 41's draw did not hold. Every one of those markers is inside a TIELOx1 cell of the cluster that
ties the unused inputs of the transpose macro ``u_transform.u_transpose.g_tile[0].u_sram.u_macro``, beside its pins
at x = 196.7 to 198.2 um, y = 26.5 to 29.4 um, where the tie cells abut each other.

Not checked
===========

The own checks of the make call ran at 1d91060, with the clock spacing rule before the pins were added. The extended
rule ran on run 43's final database only as the good check, and its bad inputs ran on run 42's database, whose router
passes were the same. The other own checks were not run again at 9241347, since only the rule script changed. The DRC
draws ran on run 42's GDS, not on run 43's, whose router passes and netlist were the same. 231 windows were checked by
no draw.

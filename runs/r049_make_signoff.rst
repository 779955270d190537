====================================================
Run 49: the whole sign-off with the ECO's own inputs
====================================================

A ``make signoff`` from a clean checkout at cd8a522 failed in the ECO's sign-off on every check that reads the
patched copy's design file or its synthesis (design, bench, gatesim, structure, size, parasitics, crossings and
others)::

   verden_sra_eco:design:run: design: there is no file build/eco/design.json
   verden_sra_eco:size:run: files.synth: there is no file build/eco/flow/1_synth.v

The ECO's route chain needs only the mapped edit, and only the CI target ``eco-function`` built
``build/eco/design.json``. Commit c4d8d35 makes ``eco-signoff`` depend on ``build/eco/design.json`` and
``build/eco/flow/1_synth.v``, and ``eco-checks`` on the synthesis, which its rule and reset scripts read. Run 49 is the
same sequence at c4d8d35 on a clean clone with an empty build folder on a new machine. It ran as three make calls
rather than one, so that release 1.1's sign-off and the ECO's build could run side by side: ``make gds views``, then
``make eco-signoff SIGNOFF_ARGS="-j 10"`` beside ``signoff run signoff/verden_sra.toml -j 3`` and
``make final-rules scan-shift reset-sim clock-report cell-share liberty-check``. These are the steps of ``make
signoff``, in another order.

Before the build, the seven checks of the report that need no routed database were run on the patched copy alone
(``--only lock,design,bench,gatesim,structure,size,crossings``, 4 minutes). Design, bench and size passed. Gatesim
(one of its twelve items), structure and crossings failed only for want of the ECO's final database.

Release 1.1
===========

The build took 2 hours 58 minutes (03:54 to 06:52), faster than run 46's 4 hours 18 minutes, with the same router
passes::

   clock pass             17 minutes
   clock repairs          35 minutes
   signal route           15,257, 1,301, 713, 22, 1, 1, 0 violations    76 minutes

The four text views equal those committed in ``views/`` byte for byte. The sign-off command gave::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS verden_sra: 31 passed; not applicable: frozen, antenna, levels

with setup 17.1 ps, hold 13.7 ps and 73.18 mW, as in runs 42 to 48. The own checks all passed, each also failing on
its bad input: the rules (macro, scan and slice rules, 2,776 slice registers in their columns), scan shift of 16
chains, the four-state reset in 3 phases, insertion delay 322.6 ps, SLVT share 0.0%, and the Liberty check (12.9 ps at
SS, 10.1 ps at FF).

Release 1.2
===========

The ECO script placed the edit's 359 cells and the 30 scan link buffers (one for each clk_core chain's two links over
40 um, 42 to 203 um), removed 1,790 fill cells and opened 1,807 nets. The incremental route converged in five passes and
45 minutes::

   3,821   232   134   10   0 violations

The repair stage swapped no cell to SLVT (setup 17.0 ps at SS), found 17 nets over the slew limit and two hold paths
under its 12 ps margin, the worst ``u_core_regs.u_counters.frame_count[0]_reg/SI`` at -0.8 ps. It added three LVT
buffers for slew and three LVT hold buffers (hold 13.7 ps), and routed their 120 nets again in four passes (739, 17,
12, 0) and 38 minutes. The final stage, the GDS and the views followed at 08:33. From its second line on, the ECO's
LEF now equals release 1.1's, since no RVT cell or RVT fill is left in the block.

The ECO configuration's sign-off (``-j 10``, 15 minutes) passed 29 checks, among them all seven of the report, and
failed three::

   FAIL  rebuilt      1 of 4 items passed, 0 s
           fail views/eco/verden_sra.lef: differs from build/eco/flow/views/verden_sra.lef
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 1824 (at most 1640)
   FAIL  record
           error run: runs/signoff.csv has no row for verden_sra_eco: run once with --record, and commit it
   SIGNOFF FAIL verden_sra_eco (not signed off): 29 passed; failed: rebuilt, goals, record; not applicable:
   antenna, levels

==============================  ==========================  ======================  ====================
Figure                          Run 49 (ECO)                Run 48 (ECO)            Run 49 (release 1.1)
==============================  ==========================  ======================  ====================
setup slack, SS                 17.0 ps                     16.5 ps                 17.1 ps
hold slack, FF                  13.7 ps                     13.7 ps                 13.7 ps
pins over the slew limit, SS    0                           70                      0
cells added, rerouted nets      395, 1,824                  360, 1,570              -
placed cells, cell area         69,979, 8,515.6 um2         69,944                  69,584, 8,471.2 um2
power, IR drop                  73.25 mW, 1.93%             73.25 mW                73.18 mW
clock latency, skew, port skew  279.0, 56.4, 32.5 ps        279.0, 56.5, 32.5 ps    278.7, 55.1, 32.4 ps
==============================  ==========================  ======================  ====================

The rebuilt check compares the committed ``views/eco`` with this build. They are run 48's, whose LEF carried four RVT
obstruction lines and whose Liberty differs in 214 entries at SS and 183 at FF. The goal on rerouted nets still holds
run 48's count, and the 30 link buffers and the larger repair exceed it. The ECO has no row in runs/signoff.csv,
because its sign-off has not passed with ``--record``.

The ECO's own checks
====================

``make eco-checks`` ran after the sign-off. The floorplan rule script failed one rule on the ECO's final database::

   FAIL macro placement: 10 macros inside the core, fixed, on the 0.048 um M4 tracks, apart
   u_accumulate.u_strip_buffer.g_buffer[0].g_bank[0].u_sram.u_macro PLACED, ...

Release 1.1's final database holds the ten macros LOCKED, and so do the ECO's databases up to ``5_route.odb``. From
``5_3_eco.odb`` on they are PLACED: the repair stage locks the placed cells of release 1.1 around its detailed placement
and afterwards sets every LOCKED cell of release 1.1 to PLACED, the macros among them. Their locations and orientations
are unchanged, as the frozen check found. Every other rule passed, with chains of 416 and 417 flops and the 2,776
slice registers in their columns.

The other own checks passed on the ECO's build, each also failing on its bad input: scan shift through the 16 chains
of the final netlist, the four-state reset in 3 phases on the patched synthesis, insertion delay 324.9 ps and skew
59.9 ps at SS with the evt and pix registers 12.6 ps from the mean arrival, SLVT share 0.0% (13 of 69,979 cells), the
Liberty check (15.9 ps at SS, 11.6 ps at FF, against 18.18 ps) and the LEF comparison with release 1.1's (equal from
line 2 on, 1,892 lines). The ECO's sign-off and own checks ended at 09:14.

Open
====

The four misses stand in signoff/pending with these figures. With those rows in place, the ECO's sign-off at d847020
on the same build (``-j 8``, 16 minutes) gave::

   SIGNOFF OPEN verden_sra_eco (not signed off): 29 passed; open: rebuilt, goals, record; not applicable:
   antenna, levels

None of the four was worked on in this run. No DRC draw beyond the default one has run on release 1.2's GDS, and no
sign-off of release 1.1 under the release bars has run with these pending rows in place.

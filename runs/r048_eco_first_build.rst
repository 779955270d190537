=====================================================================
Run 48: release 1.1 under the release bars, the ECO's first build
=====================================================================

For the first time in three sessions the build cache was still there, with run 46's build of release 1.1 and run
47's edited database. Run 48 signed off release 1.1 under the release bars on run 46's build, with the project's own
checks, and built release 1.2 by the ECO from run 46's final database: two routes of the edit, the repair, the final
stage, the GDS and the views, and the ECO configuration's sign-off. The ECO's sign-off failed on slew, so release 1.2
is not signed off, and the repair stage was reworked after it.

Release 1.1
===========

``signoff run signoff/verden_sra.toml --release -j 3`` at commit b7f6aa0, on run 46's build, took 67 minutes beside
the ECO's route and gave::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS verden_sra: 31 passed; not applicable: frozen, antenna, levels

with the 14 recorded figures equal to the record (setup 17.1 ps, hold 13.7 ps, 73.18 mW). The own checks ran on the
same build at the same inputs (``make final-rules scan-shift reset-sim clock-report cell-share liberty-check``, 05:13
to 06:06) and all passed, each also failing on its bad input as its target requires. Run 46's sign-off, which had no
verdict, is thereby repeated in full.

The ECO, first attempt
======================

``make eco-final`` at b7f6aa0 repeated run 47 exactly: the same edit (359 cells, 1,643 fill cells removed, 30 kept,
at most 26.98 um from their targets, 1,615 nets routed again, 1,153 of them for wires over the new cells) and the same
router passes, 3,416, 280, 155, 20 and 0 violations. The fill of three flavours placed 1,397 cells, and the routed
database was written. Release 1.1's ECO stage then stopped in its setup swaps::

   Error: eco.tcl, 55 invalid command name "NULL"

Its worst setup path, at -11.6 ps in the flow's timing at SS, ran from the ``scan_en`` port to the SE pin of a clock
gate in ``u_core_regs.u_taps``. The edit had tied the 33 new flops' SE pins to the port's own net, which in release 1.1
drives only the port buffer ``input328``: 34 pins and 57.5 fF on the port against 1 pin and 1.0 fF. The stage takes the
cells of the worst path for SLVT swaps, and a path point on a port has no cell, hence the error.

Commit a10fc7e moves each new SE pin to the scan-enable net of the nearest existing clk_core scan flop, within the
flow's fanout limit of 64. The dry run gave seven such nets of 25 to 59 pins and the port back at one pin.

The ECO, second attempt
=======================

``make eco-final`` at a10fc7e: the edit opened 1,615 nets again (1,147 for wires over the new cells), and the router
converged in seven passes and 86 minutes at 12 threads, with the own checks of release 1.1 beside it::

   3,652   239   156   30   1   1   0 violations

The antenna check passed and the fill was placed. The repair stage, run through a wrapper of release 1.1's ECO stage
that only adds SLVT and RVT fill to its refill (commit e2d88b9), made no setup swap (16.5 ps at SS) and found two
paths under its 12 ps hold margin at FF:

* ``u_core_regs.u_counters.frame_count[0]_reg/SI``, 7.2 ps, a new scan link;
* ``u_accumulate.u_scatter.count_sat[2]_reg`` to ``u_core_regs.u_counters.sat_pulse[2]_reg``, 11.6 ps, whose capture
  clock leaf took new flops.

It swapped two cells to RVT (``hold11437``, ``_111106_``) and added one hold buffer (``hold14355``, a BUFx2 in RVT),
and routed its 25 nets again in four passes (253, 5, 2, 0) and 42 minutes: most of it in the first pass, which covers
the whole die. The final stage, GDS and views followed at 07:53, and hold was 13.7 ps at FF.

The frozen check against run 46's final database found no change in ports, pins, pin order, outline or placement, and
measured 360 cells added (359 of the edit and the hold buffer), none removed, 2 resized, none moved and 1,570 nets
rerouted. Its exception for ``FILLER_*`` failed as unused, because the check does not count fill as placement, so the
exception is gone (commit e02c310). The nets_rerouted goal of 1,640 is the nets whose wires the ECO opened: 1,615 in
the ECO script and 25 in the repair stage.

The LEF that the views script wrote differs from release 1.1's from its second line on in four lines, the RVTN and
RVTP obstructions over the whole block that the three RVT cells and their RVT fill bring in (finding E6).

The ECO's sign-off
==================

``signoff run signoff/verden_sra_eco.toml --record -j 9`` at commit e02c310, with the views of this build committed
in ``views/eco``, took 24 minutes and gave::

   FAIL  electrical   7 of 13 items passed, 213 s
           fail slew/func/SS: 70 pins over; worst output352/A 0.623 ns (at most 0.32), eco_frame_179/A 0.57 ns
           fail slew/func/TT: 28 pins over; ...
           fail slew/func/FF: 4 pins over; ...
   SIGNOFF FAIL verden_sra_eco (not signed off): 30 passed; failed: electrical; not applicable: antenna, levels, record

The same three items failed in shift mode. Every other check passed: frozen, goals (cells moved 0, cells added 360,
nets rerouted 1,570, setup and hold), equiv and rtl against the patched sources, bench, mutants, coverage and faults on
the patched copy, DRC on the default draw of 85 windows, LVS, routing, power and drop. Its main figures:

==============================  ====================  ===============================
Figure                          Run 48 (ECO)          Release 1.1 (run 48's sign-off)
==============================  ====================  ===============================
setup slack, SS                 16.5 ps               17.1 ps
hold slack, FF                  13.7 ps               13.7 ps
synthesized cells               60,356                60,047
placed cells                    69,944                69,584
power                           73.25 mW              73.18 mW
clock latency, skew, port skew  279.0, 56.5, 32.5 ps  278.7, 55.1, 32.4 ps
==============================  ====================  ===============================

The record that the run wrote was not kept, because the build fails.

The pins over the slew limit are on three kinds of net: the frame counter's own nets (the QN outputs of the new flops
and the logic they drive), the scan links from release 1.1's chain ends to the new flops (an SDFHx1 QN that drives a
long wire to the counters besides its own loads), and the links from the new chain ends to the ``scan_out`` buffers
(``output347`` to ``output352``). The new flops lie near the counters, and the chain ends they join lie anywhere.

Repair stage reworked
=====================

The repair stage is now a script of its own, ``eco/repair.tcl`` (commits 7905797 and 9423ae6): release 1.1's stage
with LVT hold buffers and no RVT swap (so that the LEF keeps release 1.1's obstructions), SLVT fill beside LVT, port
points skipped in the setup swaps, and slew and capacitance repaired with LVT buffers and sizing before the hold
buffers. A resized cell of release 1.1 keeps its place, or goes back to its old master if it then overlaps a neighbour;
a resized cell of the frame counter is legalized again. The stage stops while violations are left.

Its steps up to legalization were tried on run 48's routed database, without the route (3 minutes each):

=============================================  ============================================================
Try                                            Result
=============================================  ============================================================
``repair_design -slew_margin 20``, cells of    RSZ-3006: OpenROAD does not buffer in front of a
release 1.1 set dont_touch                     dont_touch load, so no cell can be protected that way
``repair_design -slew_margin 20``              37 nets, 18 cells resized, 3 buffers, then 2 LVT hold buffers
                                               (hold 13.8 ps); 6 resized cells sent back for lack of room;
                                               34 pins left
the same, frame counter cells free to move     3 resized cells sent back; 18 pins left, on the scan links
                                               from release 1.1's chain ends and to the scan_out buffers
the same with ``-max_wire_length 60``, twice   764 buffers on 632 nets over the whole block, 7 pins left;
                                               rejected, far beyond the 400 cells and the edit's nets
=============================================  ============================================================

So the repair after the route cannot mend the scan links within the ECO's bounds: their drivers are release 1.1's
SDFHx1 flops with no room to grow, and the long wire is the link itself. The fix belongs in the ECO script, before the
route.

Scan link buffers
=================

From commit e14f2d6 the ECO script gives each scan link longer than 40 um an LVT BUFx4 beside its driver: from a
chain's old end to its first new flop, and from its last new flop to the ``scan_out`` buffer. Its dry run
(``EDIT_ONLY=1``) on run 46's final database, 3.6 minutes::

   eco: scan link of 41.9 um from _001783_ gets eco_frame_link_1
   ...
   eco: scan link of 203.1 um from eco_frame_net_154 gets eco_frame_link_30
   eco: link buffers found no room with windows of 1 times the cell, the windows are doubled
   eco: 30 link buffers placed, 1790 fill cells removed in all
   eco: 1807 nets routed again, 1309 of them for wires over the new cells

Every clk_core chain has two links over 40 um (42 to 203 um), so the edit grows to 389 cells, 11 under the bound of
400 before the repair stage's buffers, and the nets to route again to 1,807. With placement parasitics at SS, the
edited database without the link buffers has 74 pins over the slew limit and with them 5 (``eco_frame_322/A``
332 ps, ``eco_frame_45/B`` 325 ps, ``frame_count[13]_reg/SI`` 321 ps, ``output352/A`` 321 ps,
``frame_pulse_reg/D`` 321 ps), all driven by new cells, which the repair stage may size and move. The route has not
run with the link buffers, so whether they route, and what the repair stage leaves, is not known. The bound on
rerouted nets (1,640, from this run's build) no longer holds for it and is to be set again.

Not run
=======

The ECO's own checks (``make eco-checks``) were started on this build and stopped when the repair was reworked. One
DRC draw (``--seed 1``) on this build's GDS was stopped for the same reason: the GDS is not release 1.2's. No draw has
run on a GDS of release 1.2, and nothing of release 1.2 is signed off.

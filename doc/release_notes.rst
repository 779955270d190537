==========================
Verden-SRA release notes
==========================

Release 1.1
===========

Release 1.1 of ``verden_sra`` is the block built by run 42 and signed off at commit e946ee5, on 23 December 2026. Run
42 built the design from a clean clone with an empty build folder, from the RTL to GDS and the views. Its first make
call stopped after the clock pass at commit 7b9ca33, and the second went on from the signal route at commit a9efdcf,
because no input of the earlier stages changed between the two. ``make signoff SIGNOFF_ARGS="--record -j 14"`` at
commit 204a48a, which renews the timing models from this build, rebuilt nothing and gave ``SIGNOFF PASS`` with the
project's own checks passing beside it. Commit e946ee5 adds only the record and the documents, and the sign-off
command under its release bars, nothing pending, gave::

   SIGNOFF PASS verden_sra: 31 passed; not applicable: frozen, antenna, levels

The release bars include the comparison of the run's 14 recorded figures with the record that run 42 wrote at
204a48a, and all were equal. The own checks were not run again at e946ee5, because no script or input of them changed
after 204a48a.

The release differs from 1.0 in the signal route only. Each clock wire above the leaves on M4 to M7 is surrounded by an
obstruction for the signal route, so that no other net's wire or via comes nearer to it than the clock rule's twice the
minimum spacing, and the floorplan rule script measures that spacing on the final database. In release 1.0, 27 short
runs of such wires lay at the minimum spacing from a signal wire. The clock report gives the strip and transpose
macros' clock spread as well. The LEF, the SDC and the netlist are byte for byte those of release 1.0, and the timing
models, the GDS and the SPEF changed with the signal wires.

The SHA-256 of each view that run 42 built, in the format of ``sha256sum``::

   f7fafb010acded60139b2ac696f7875c202e2fdfd6080552d7a636699d7728d5  verden_sra.gds
   a875b18c77e099f32981e70ba5f7470530888f50c03e1694800e853b74e3b943  verden_sra.lef
   ba205a8272e00a39852405ba1e1c438d8b0b47a36fb71ae8cb535eba873a3483  verden_sra_slow.lib
   e274b1f81df6be712f2926a9fecb0152cf5690c98895956314c8cb10c4c4a60e  verden_sra_fast.lib
   96173e8b322a0f8e8db3563df148e560b3994af340a836d8c35c56a65d04f8d6  verden_sra.v
   02810441dcad87ae9ff2985b51a1f550ca320be43e5c5fbb82e99852470781c1  verden_sra.spef
   2ff4c8e7e4ea8e0a95472255c627349b564c0440c949b684f82b8bd22e407361  verden_sra.sdc

The four text views are byte for byte the ones committed in ``views/``, and the netlist is byte for byte run 41's. The
contents and the timestamps in the GDS and SPEF are as described for release 1.0 below. The integration notes give the
figures of run 42.

Run 43 rebuilt the release in one call, ``make signoff SIGNOFF_ARGS="--record -j 14"`` on a clean clone of commit
1d91060 with an empty build folder, and gave ``SIGNOFF PASS`` with the own checks passing and a record equal to run
42's. Its LEF, timing models, SDC and netlist have the checksums above. Its GDS and SPEF carry their time of writing and
have other checksums, and their content was not compared with run 42's. The sign-off command under the release bars at
commit 9241347 on that build gave ``SIGNOFF PASS`` (31 passed), record equal (runs/r043_rebuild.rst).


Release 1.0
===========

Release 1.0 of ``verden_sra`` is the block built and signed off from commit d5162a0 by run 41, on 22 December 2026.
Make built the design from a clean clone of that commit with an empty build folder, from the RTL to GDS and the views,
in 4 hours 7 minutes. ``make signoff SIGNOFF_ARGS="--release -j 14"`` in the same clone and build folder then found
every stage current, rebuilt nothing, and ran the sign-off command with its release bars, nothing pending::

   SIGNOFF PASS verden_sra: 31 passed; not applicable: frozen, antenna, levels

The release bars include the comparison of the run's figures with the committed record, and all 14 were equal. The
project's own checks passed beside it: the floorplan, scan, slice and clock-routing rules on the final database, scan
shift through all 16 chains of the final netlist, the four-state reset simulation, the clock report, the cell share and
the comparison of the timing models with the routed block. The sign-off command writes its record only in a run of its
own, so the first make call, with ``--release --record`` together, built the design but stopped at the sign-off
command, and the record was written after the release run. The figures of the run are in its record,
runs/r041_release.rst.

Contents
--------

``make views`` wrote the hand-off views into ``build/flow/views``. The integration notes list them under Views, with
what each contains and whether it is committed. The four text views are committed in ``views/`` and sign-off's rebuilt
check found them equal to the ones that the run built. The GDS, netlist and SPEF are not committed, and ``make views``
rebuilds them from the release commit.

The SHA-256 of each view that run 41 built, in the format of ``sha256sum``, so that ``sha256sum -c`` run in the folder
of a received set checks it::

   38b9c818ed9e763a463feb658f6ad0de25340f8944c143bd18c14a6d3221983a  verden_sra.gds
   a875b18c77e099f32981e70ba5f7470530888f50c03e1694800e853b74e3b943  verden_sra.lef
   e1a6099a8d8ca6ae65a090fcb349a8bfb14ca36fef6e9d213777ea482940f470  verden_sra_slow.lib
   0309029ae9512d671837e8ae2b2c47c6b9dbb6fe075aa1d8c96b999cdc4b82ef  verden_sra_fast.lib
   96173e8b322a0f8e8db3563df148e560b3994af340a836d8c35c56a65d04f8d6  verden_sra.v
   8918f873ff64ed16ae3aaf9fd31fe8604f5b6328ba3a0bf76ddc67ed82a2f25c  verden_sra.spef
   2ff4c8e7e4ea8e0a95472255c627349b564c0440c949b684f82b8bd22e407361  verden_sra.sdc

The four text views are byte for byte the ones committed in ``views/``. The GDS holds the time at which it was written
in its library and structure dates, and the SPEF in its ``*DATE`` line, so a build from the release commit gives them
other checksums even where the content is the same. The netlist was not compared with another build.


Known limits
============

The limits stand for release 1.1 unless the item says otherwise.

* The strip-buffer and transpose macros have typical-only timing and power models. Every figure that rests on them
  (the macro paths, their clock pins and the power at the workload) is an estimate, and the GDS holds them as empty
  cells, because the platform has no layout of them. The top must place the real macros' layouts in those cells and
  time the macro paths with their corner models.
* The IR analysis assumes 16 um bumps on every fourth M9 strap of each rail (43.2 um apart) in rows 50 um apart. The
  top must feed the block at that pitch or closer, or repeat the analysis.
* The timing models carry no on-chip variation on their input checks, take the earliest clock-to-output equal to the
  latest, and bound ``rst_core_n`` by the clock rather than by its maximum delay. The integration notes give the
  amounts.
* In release 1.0 the clock routing rule's double spacing was not kept at pin access. In run 40, 27 short stubs of clock
  nets above the leaves, each within 2 um of its own pin, lay at the minimum spacing from a signal wire, and run 41
  repeated run 40's route. Release 1.1 keeps the rule's spacing on M4 to M7. On M2 and M3, inside windows of 1 um
  around their pins, the clock nets keep only the minimum spacing from signal wires. The rule script counts 1,641
  pairs of metal there nearer than twice the minimum spacing on release 1.1's database, and does not judge them. The
  leaf clock nets are routed on the signal layers.
* Sign-off's DRC deck ran on 85 of the die's 425 windows of 10 um, the share that the sign-off command checks on a die
  of this size, in every run of both releases. Seven further draws on release 1.1's GDS (``--seed``) passed, and the
  eight together checked 194 of the 425 windows. The other windows were not checked by the deck. The routing check,
  which reads every wire of the database, found no violation.
* Sign-off does not analyse crosstalk. The block keeps 10 ps of setup at SS and 10 ps of hold at FF for what the top
  adds when it times the block flat.

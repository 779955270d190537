===============================================
Run 24: static IR drop with a dense M8/M9 mesh
===============================================

Run 18 failed the IR check at 3.88% on VDD and 4.14% on VSS against 3%, with each rail's M8 and M9 straps every 21.6
um and one feed point for each bump. The drop was worst at clock buffers between the bump columns. No signal uses M8
or M9, so both layers can carry a strap of each net every 10.8 um. The bumps were also taken as what they are, 16 um
pads joined to the M9 strap beneath, each fed at five points along 16 um of its strap, on a checkerboard with each
rail's bumps 43.2 x 50 um apart and the other rail's rows halfway between.

For a quick measure, the M8/M9 mesh of run 16's routed database was replaced in a scratch copy (``pdngen -ripup`` and
the new grid script), and the sign-off command ran only its power and ir checks on it::

   PASS  power        4 of 4 items passed, 454 s
   PASS  ir           2 of 2 items passed, 955 s
         drop/VDD  1.0636 % (at most 3), 7.44 mV at clkbuf_5_10__f_clk_core_regs (90.45, 111.51)
         drop/VSS  1.735 % (at most 3), 12.1 mV at _077881_ (197.478, 6.48)

========================  =========  =========
Figure                    Run 18     Run 24
========================  =========  =========
Power                     73.1 mW    73.1 mW
Drop on VDD               3.88%      1.06%
Drop on VSS               4.14%      1.74%
========================  =========  =========

Both changes were made at once, so their shares of the gain were not measured apart. The scratch database is not a
flow result. Run 26 is the first flow run with the new grid.

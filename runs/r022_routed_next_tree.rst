=======================================
Run 22: the tree of run 20, routed
=======================================

The global-route database of run 21 (commit 111b077) was taken through antenna repair, detailed route, fill and the
flow's extraction. Detailed routing took 88 minutes on 12 threads beside other jobs and ended with no violation
(12,696 after the first iteration, 1,557 after the second). The flow's own timing on the extracted wires::

   clk_core (setup, slow)                 28.4
   clk_core (hold, fast)                   1.5

========================  =========  =========
Figure                    Run 18     Run 22
========================  =========  =========
Setup WNS, slow           -3.8 ps    +28.4 ps
Hold WNS, fast            +3.2 ps    +1.5 ps
Router violations         0          0
========================  =========  =========

Run 18's figures are the sign-off command's, run 22's the flow's, so the two columns are not read by one tool. No
sign-off run was made on this database, since the RTL changed before it was routed (run 23). Its detailed-route log
was later overwritten by a rerun in the same build folder; the figures above were read from the log while it ran.

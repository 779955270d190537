===============================================================
Run 25: clock-tree attempts on the frozen netlist, stopped
===============================================================

The tree of run 20 missed the skew target by 1.8 ps at global route. Its arrivals by group (run 21, slow corner)
showed two causes at the ends of the spread::

   u_accumulate.u_strip_buffer.g_buffer[]     8  264.8  293.3  320.6   (min, mean, max in ps)
   u_core_regs.u_taps.g_word[]              448  303.8  329.5  346.6

The single trunk spread the strip macros over 56 ps, and the tree builder gave each tap-table word gate (14
registers) three levels of buffers, which put those registers up to 33 ps after the median of 313.5 ps. Each attempt
below ran the clock-tree stage on the placement of the frozen netlist and was judged by its log and by the clock
script on the resulting database. None was taken further.

===  =======================================================  ===============================================
Try  Change                                                   Result
===  =======================================================  ===============================================
a    strip macros on a balanced tree of three BUFx12 levels,  latest strip macro 340.6 ps against a median of
     fed from the root net of the register tree               322.2 ps; 5,281 hold buffers (3,052 in run 20)
b    two levels (trunk and one buffer for each bank pair)     332.6 ps; 5,246 hold buffers; skew 66.0 ps but
                                                              insertion 351.4 ps, set by one row-reader bank
c    trunk fed from the clock port through two BUFx4          303.3 ps; 4,192 hold buffers; the port's longer
     placed at the trunk                                      stub slowed the whole tree, insertion 361.6 ps
d    every clock gate hung on the nearby tree net with        gates piled onto one net, whose load put their
     the best predicted arrival                               registers near 350 ps; stopped at once
===  =======================================================  ===============================================

The hold buffers of tries a and b drove 504 macro input pins directly, against 25 in run 20, so the strip macros
must arrive ahead of the registers that feed them. Collapsing the word gates' buffers by script, tried first on run
20's placement, stopped the repair that followed with ``ORD-2018 Pin is not ITerm or BTerm or modITerm``, so the
gates are moved on the tree instead of losing their buffers.

The flow of run 26 keeps the two-level strip tree, feeds it from the port through BUFx4 whose first stage sits at the
port, and hangs each clock gate on a nearby tree net, one gate to a net, undoing any move that leaves its registers
further from the median.

=====================================
Run 38: clock repair with fixed wires
=====================================

Run 36 left two causes of the clock-routing miss. The windows of 1 um around the pins of the upper nets are open to
every upper net, so the clock pass left 14 runs on M3 of 12 nets, each in the window of a neighbouring clock pin. The
full route then ripped up clock nets that took part in a violation after its third pass, and 22 runs came back. This
run tries both fixes on the clock pass alone.

The router keeps a net whose wire starts with a FIXED path: it never rips such a net up, and it still routes every
other net against its shapes. The Tcl decoder returns a patch rectangle through reference arguments that Tcl cannot
pass, which is why run 36 could not write the wires again. The wire's own operands can be read, though, and a patch is
opcode 14 with four operands, in the same order as the decoder's patches. A wire read that way and written again with
every path FIXED came out the same for all 210 upper nets, checked two ways: the operations read back were identical,
and ``write_def`` of the database before and after differed in 210 lines, each the first path of one net, ``ROUTED``
against ``FIXED``.

Both trials started from the database of run 35's second clock pass (14 runs on 12 nets) and wrote to a folder of
their own. A
repair pass takes the upper nets that still have a run on M2 or M3 away from their pins, measured as the rule script
does, removes their wires, fixes every other upper wire, holds the signal nets aside as the clock pass does, and opens
M2 and M3 only in the windows of the nets it reroutes.

========  ========  =======  =============  =============  ==========================
Pass      Rerouted  Windows  Obstructions   Router passes  Left after the pass
========  ========  =======  =============  =============  ==========================
Repair 1  12 nets   100      941 per layer  23, 2, 1, 0    1 run of 2.013 um on 1 net
Repair 2  1 net     5        24 per layer   3, 0           none
========  ========  =======  =============  =============  ==========================

The run left after the first repair lay on M3 between two pins of ``clknet_0_u_transform.u_row_pass.shadow_clk``, 4.7
um apart, in the window of another net rerouted in the same pass. With only its own windows open, the second pass gave
it a route with no run on M2 or M3 away from its pins. The 209 fixed nets were the same after the second pass as
before it, operation for operation, and all 210 upper nets ended with FIXED wires::

   before: 1 runs on 1 nets, 2.013 um, longest 2.013 um
   repair: 1 nets rerouted, 5 windows, 48 obstructions
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   after: 0 runs on 0 nets, 0.0 um, longest 0.0 um

=====================================  ====  ====  ====  =======
Routing of the upper nets              Runs  Nets  um    Longest
=====================================  ====  ====  ====  =======
Run 35, clock pass, M2/M3 closed       14    12    4.4   2.01
Run 38, after the first repair pass    1     1     2.0   2.01
Run 38, after the second repair pass   0     0     0     -
=====================================  ====  ====  ====  =======

Each repair pass took about as long as the clock pass, 47 to 51 minutes here at 8 and 12 threads with run 37 sharing
the machine, because the router's first passes visit every tile of the die however few nets it routes. The flow with
two repair passes would take about an hour more to route.

Not run: the full route with the upper wires fixed, the ECO and final stages and sign-off. They decide whether the
signal route converges around fixed clock wires, whether the router leaves them untouched through its last passes,
and whether the spacing rule of the clock nets holds beside the signal wires, since the router's checker applies a
net's spacing rule only to shapes that it does not count as fixed. The clock-routing rule is therefore still missed on every routed database, and the row in
signoff/pending stands.

=====================================================
Run 23: ring registers, RTL freeze and the outline
=====================================================

The sign-off rtl check of run 18 failed on 256 registers of the row-pass tap ring::

   registers  256 of 6347 registers' next states differ from the RTL:
              u_transform.u_row_pass.g_slice[0].u_slice.ring_slot[1][0], ...
   112 registers of the final netlist have no partner: ...ring_slot[0][14]_reg, ...ring_slot[0][15]_reg, ...

The ring was an unpacked array of four 14-bit slots, which synthesis kept as a memory and merged into wider words
before mapping it to flip-flops, so the netlist's register names no longer matched the RTL's bits. The ring is now a
packed vector (commit 37baadd), and the same check on the new synthesized netlist passes::

   PASS  rtl          7 of 7 items passed, 316 s
         note: not a full proof: 3 of 20665 compare points rest on 20000 random cycles
         (u_ahb.core_address[5], u_cdc.access_address[5], u_cdc.held_address[5])

The bench, mutants and coverage pass unchanged on that RTL (strip_cycles 8,304). The RTL was frozen there, and the
outline was fixed from its synthesized area::

   outline: cells 7114 um2, macros 14348 um2, core 246.672 x 164.430 um (52.9% utilization), die 248.832 x 166.590 um

The rtl check ran on the floorplan database of that netlist, not on a routed one. The run on the routed design is run
26's.

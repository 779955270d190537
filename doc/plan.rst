==============================
Verden-SRA block specification
==============================

Verden-SRA is one slice of the back-end of the cryo-EM counting camera. The back-end carries 32 slices, one for each
128-column band of the 4,096 x 4,096 counting sensor, which runs at 500 frames/s. A slice takes the centroided
electron events of its band from the front end, counts them into a grid oversampled four times in each direction, and
turns each finished strip of that grid into physical pixels by Fourier cropping. The cropping is a row pass and a
column pass, each equivalent to an 8 x 32 tap matrix applied to 32-point vectors. The pixels go to the fraction
accumulator. The block is hardened flat on ASAP7 as the single level ``verden_sra``, with ten SRAM macros.

The behaviour at the ports and registers is specified in the Verden-SRA interface specification. This document covers
the internal design, the arithmetic in hardware, the memories, clocking, floorplan, power grid, DFT and the
verification plan.


Rates and clock
===============

The core clock follows from the sensor band. The row pass takes four grid points a cycle, and a strip must pass
through it in the time the sensor takes to deliver the next strip.

============================  ================  =================================================
Quantity                      Value             Derivation
============================  ================  =================================================
Grid columns per slice        512               128 sensor columns at 4x
Grid rows per strip           64                16 sensor rows at 4x
Grid points per strip         32,768            64 x 512
Strip period                  7.8125 us         16 rows / (4,096 rows x 500 frames/s)
Row-pass cycles per strip     8,192             32,768 points at 4 per cycle
Lowest clock that keeps pace  1.049 GHz         8,192 cycles in 7.8125 us
clk_core                      1.1 GHz (909 ps)  1.049 GHz plus 5% for strip turnaround
Strip period at 909 ps        8,594 cycles      7.8125 us / 909 ps
Cycles a strip may take       8,590             requirement, a few cycles inside the strip period
============================  ================  =================================================

The 8,590-cycle limit leaves 398 cycles above the 8,192 that the row pass needs. They pay for the 32 tile hand-overs
in the transpose and the hand-over between the two strip buffers (see Throughput).

clk_fabric runs at 400 MHz (2.5 ns) and is asynchronous to clk_core. It carries only the AHB-Lite slave.


Sizes
=====

===============  =================================  ==================================================
Item             Size                               Derivation
===============  =================================  ==================================================
Strip            64 x 512 grid points               4-bit counts, 131,072 bits
Strip buffer     4 banks of 256 x 128 bits          131,072 bits, one strip
Bank b           grid rows with r[1:0] = b          16 rows x 512 columns, 32 counts per word
Tile             TILE x TILE = 32 x 32 grid points  tile t = 16u + v holds grid rows 32u to 32u+31 and
                                                    grid columns 32v to 32v+31
Tiles per strip  32                                 two rows of 16, 64 / 32 by 512 / 32
Pixels per tile  8 x 8                              TILE / 4 in each direction
Transpose tile   32 x 128 bits                      32 rows of eight 16-bit row-pass values
===============  =================================  ==================================================

TILE is the sizing parameter, a power of two from 32 to 64. It sets the ring length (TILE slots), the number of
row-pass products (TILE a cycle) and the outputs per vector (TILE / 4). Throughput stays at four grid points a cycle
at either size. Trial synthesis gave 105,801 cells at TILE = 64 and 61,483 cells at TILE = 32 (run 1 and run 2 in
the runs table). TILE = 32 comes nearest the planned 50,000 cells, so the block is built at TILE = 32, and the planned
size is corrected to about 62,000 cells. The tiles of a strip are processed in raster order. The rest of this
document and the interface specification give the figures at TILE = 32.


Units and hierarchy
===================

Events enter on the west edge and are scattered into the accumulating strip buffer. The other strip buffer is read
tile by tile through the row pass, the transpose memories and the column pass to the east edge. Each stage is
valid/ready or stalls as a whole, so back-pressure from ``pix_ready`` reaches ``evt_ready`` and nothing is dropped.

============  ==============  ======================================================================================
Instance      Module          Contents
============  ==============  ======================================================================================
u_reset       sra_reset_sync  core reset synchronizer, outputs ``rst_port`` and ``rst_logic``
u_accumulate  sra_accumulate  sra_ingress, sra_scatter, sra_strip_buffer with eight sra_sram_256x128, sra_row_reader
u_transform   sra_transform   sra_row_pass, sra_transpose with two sra_sram_64x256, sra_col_pass, sra_output
u_ahb         sra_ahb_regs    AHB-Lite slave, decode, ID, GEOMETRY and STATUS, error responses, wait states
u_cdc         sra_reg_cdc     four-phase request and acknowledge into clk_core
u_core_regs   sra_core_regs   core-side decode, with u_taps (sra_tap_table) and u_counters (sra_counters)
============  ==============  ======================================================================================

SRAMs, clock gates and synchronizers are used only through their wrappers: sra_sram_256x128 (fakeram_256x128),
sra_sram_64x256 (fakeram7_64x256), sra_clock_gate (the kit ICG cell), sra_sync and sra_reset_sync.


Ingress and scatter
===================

Address map
-----------

A strip buffer is four banks chosen by grid row bits r[1:0]. Within bank b the word address is {r[5:2], c[8:5]} (8
bits), and c[4:0] selects the nibble, bits 4c[4:0]+3 to 4c[4:0] of the 128-bit word. Choosing the bank from low
address bits spreads a run of neighbouring rows over all four macros, in the way a cache splits itself into sub-banks
selected by address bits (*Cache Management*, section *Cache Organization*). Each macro is single ported and has no
write mask, so a bank does one access a cycle and each write-back replaces the whole word.

Lane timing
-----------

Each event is accepted into the ingress register, which also holds the buffer bit ``cur`` at acceptance. Bank b has
one lane, shared by buffers A and B. The lane holds a wait queue and a write stage W. The macro's read data is
registered inside the macro, and the read data, the forward select and the saturating increment drive the write pins
of the same macro with no register between. An event without a conflict goes as follows.

=============  =======================================================================================================
clk_core edge  Action
=============  =======================================================================================================
0              The event is captured in the ingress register.
1              The event is the candidate of its lane and W is empty, so the macro reads its word and the event enters
               W.
1 + 218 ps     ``rd_out`` is valid. The nibble is incremented (saturating at 15) and the word drives ``wd_in`` with
               ``we_in`` high.
2              The word is written. W is empty again unless another event entered it at this edge.
=============  =======================================================================================================

The candidate of lane b is the head of its wait queue, or else the event in the ingress register if it is for bank b.
At each edge the candidate enters W under one of two conditions:

* W is empty. The macro reads the candidate's word at this edge.
* W holds the same word with the same buffer bit. The macro does not read. The candidate captures W's write data
  (``wd_in``) into the lane's forward register at this edge and later increments that instead of ``rd_out``.

Otherwise the candidate waits, because a read may not share an edge with a write-back to the same macro. An event in
the ingress register that does not enter W joins the tail of its lane's queue. A run of events on different words of
one bank therefore proceeds at one event every two cycles, and back-to-back events on one word go at one a cycle and
both count. The compare includes the buffer bit, so an event of the new strip on the same address as a write-back of
the old strip waits like any other conflict.

Because an event reads at edge e and writes at edge e+1, no other write can land on its word between its read and its
write-back, and the capture at the write pins is the only forward needed. This is the rule that a read result belongs
to the contents of the array at the edge it was read, and stops being current when another port writes the word after
that edge (*Caches*, section *The current rule*). Here the only writer of a bank is its own lane while the buffer is
owned by the scatter, and the forward covers the one write that can follow a read.

The forward is a loop of one cycle (``rd_out``, the forward mux, the nibble increment, ``wd_in`` and the forward
register) that more stages cannot break. It carries the 218 ps access of the macro, so its slack is an estimate until
the macro has a characterized model.

Admission and the 7-cycle bound
-------------------------------

An accepted event must be written within 7 cycles of acceptance. ``evt_ready`` is a register, loaded with::

   evt_ready_next = init_done & taps_valid & !rst_logic & (n_b <= 2 for every lane b) & ownership

where n_b is the number of events in the queue of lane b plus one if the ingress register holds an event for bank b,
taken from the registers between the current edge and the next one. The ownership term is given under Strip
ownership.

The bound follows from the one cycle of latency in ``evt_ready``. Let an event be accepted at edge a. The value of
``evt_ready`` that admitted it was loaded at edge a-1 from the state after edge a-2. At that time at most two events
of its bank were waiting and at most one more was in W, writing at edge a-1. The event accepted at edge a-1 may be
for the same bank too. So at most three events of different words are ahead of it, and the bank is free to read from
edge a. They read at a, a+2 and a+4, the event reads at a+6 and is written at a+7.

A burst of different words on one bank reaches the bound. Events E0 to E5 are accepted before ``evt_ready`` falls,
and E5 is written 7 cycles after acceptance.

====  ========  ====  =============  ====================  ============================
Edge  Accepted  Read  Written (age)  Queue after the edge  ``evt_ready`` after the edge
====  ========  ====  =============  ====================  ============================
0     E0                                                   1
1     E1        E0                                         1
2     E2              E0 (2)         E1                    1
3     E3        E1                   E2                    1
4     E4              E1 (3)         E2 E3                 1
5     E5        E2                   E3 E4                 0
6                     E2 (4)         E3 E4 E5              0
7               E3                   E4 E5                 0
8                     E3 (5)         E4 E5                 1
9     E9        E4                   E5                    1
10    E10             E4 (6)         E5 E9                 1
11    E11       E5                   E9 E10                0
12                    E5 (7)         E9 E10 E11            0
====  ========  ====  =============  ====================  ============================

At most three events wait in one lane, so the queue has three entries. The RTL asserts, for each queued event, that
it is written by age 7, and the scatter lane model checks the same bound.

Strip ownership
---------------

Each strip buffer is in one of four states. The register ``cur`` selects the buffer that the scatter fills, and each
event carries the value of ``cur`` at its acceptance down the lane.

======  ======  ======================================================================================================
From    To      Condition
======  ======  ======================================================================================================
FREE    ACCUM   The buffer is selected by ``cur`` and the init clear is done. This is checked at each edge, including
                the edge at which a marker selects it.
ACCUM   CLOSED  A marker is accepted. ``cur`` flips at the same edge.
CLOSED  READ    No lane holds an event with its buffer bit (in a queue, in the ingress register or in W), the other
                buffer is not READ, and the buffer is the one that ``next_read`` selects.
READ    FREE    The row reader has written the last clear of the strip.
any     FREE    Core reset.
======  ======  ======================================================================================================

``next_read`` is a one-bit register that selects buffer A after a reset and flips at each hand-over, so strips are
handed to the row reader in the order they were closed. The order matters when two markers arrive back to back. The
second marker closes an empty strip while the first strip may still have events in the lanes, and without
``next_read`` the empty strip would be read first.

The ownership term of the admission rule is::

   marker_now = evt_valid & evt_ready & (evt_data[16] | evt_data[17])
   ownership  = marker_now ? (state[!cur] == FREE) : (state[cur] == FREE | state[cur] == ACCUM)

so a marker accepted at the edge that loads ``evt_ready`` is already accounted for. After a marker ``evt_ready``
stays low until the new buffer is free, and no event is accepted into a buffer that is not FREE or ACCUM.
``marker_now`` is taken straight from the inputs by design, and is kept to a few gates to fit the input budget.

Each buffer keeps a first-of-frame flag, loaded when it becomes ACCUM from the register ``frame_next``.
``frame_next`` is set by a core reset and by a marker with bit 17 set, and cleared by a marker with only bit 16 set.

Bank access
-----------

Macro (p, b) is driven by lane b while buffer p is ACCUM or CLOSED, by the row reader while it is READ, and by the
init clear while the clear runs. The mux selects come from registered state. The lane drives only the macro named by
the buffer bit of the event it serves.

The scatter gives three pulses to the counters every cycle: an event accepted (markers excluded), a stall
(``evt_valid`` high and ``evt_ready`` low while ``rst_logic`` is low), and the number of lane writes that found 15 (0
to 4).


Row reader
==========

The row reader streams the READ buffer tile by tile. For tile t = 16u + v it reads grid rows g = 32u to 32u+31 from
bank g[1:0] at word {g[5:2], v}, one word a tile row, and writes zero to each word after reading it. Point n of the
tile row (n = 0 to 31) is nibble n of the word. The read data of each bank is registered in the channel beside the
bank before the bank select, which keeps the 218 ps access and the wire to the south band in separate cycles.

The points go to the row pass as a valid/ready stream of four points a beat.

=========  =====  ====================================================================
Signal     Width  Meaning
=========  =====  ====================================================================
pts_valid  1      beat valid
pts_data   16     points 4c+j of the tile row in bits 4j+3 to 4j, for beat c = 0 to 7
pts_first  1      first beat of a tile
pts_frame  1      the tile is the first tile of a frame (valid with ``pts_first``)
pts_ready  1      the row pass takes the beat
=========  =====  ====================================================================

A tile row is 8 beats, a tile 256 and a strip 8,192. Each bank sees one read and one clear in every 32 cycles, so
the reader prefetches ahead of the row pass and streams a strip without gaps. The buffer becomes FREE when the last
clear of tile 31 is written.


Row pass
========

The row pass holds a tap ring of 32 slots of 14 bits. Multiplier (k, j), for output k = 0 to 7 and j = 0 to 3, takes
point j of the beat and slot 4k+j. On a reload the ring is loaded with slot 4k+j = T[(j - 4k) mod 32]. Each accepted
beat rotates the ring four slots towards higher slots (slot s takes slot s-4 mod 32), and after the 8 beats of a tile
row it is back at its load position. Each multiplier takes its tap from one fixed slot, so the tap table has no
fan-out to the 32 multipliers.

The pipeline registers the 32 products (4-bit unsigned by 14-bit signed, 18 bits), then the 8 sums of four (20 bits),
then the 8 accumulators (24 bits). Valid bits travel with the data and nothing inside the pipeline stalls.
``pts_ready`` gates only the first beat of a tile, and is high there when the next transpose macro is free to take
the tile. After the 8th beat of row r the accumulators are rounded half-even by 3 bits and saturated to 16 bits, and
the 8 values are written as one 128-bit row (value k in bits 16k+15 to 16k) to address r of the transpose macro.

The ring reloads at the first beat of a tile that carries ``pts_frame`` while a reload is armed. At that edge the
ring is loaded from the master table, the master table is copied into the shadow table of the column pass,
``reload_take`` clears the arm, and the tile is tagged in the transpose so that the column pass loads its ring from
the shadow when it starts the same tile. The shadow cannot be overwritten before the column pass has taken it,
because a frame is at least one strip of 32 tiles and the column pass is at most one tile behind.

The ring slots, products, sum and accumulator of output k are in one instance of ``sra_row_slice``, found as
``u_transform.u_row_pass.g_slice[k].u_slice`` (k = 0 to 7), so that the placement script can place them in slice
column k.


Transpose
=========

The transpose holds two fakeram7_64x256 macros in a ping-pong of tiles. Each macro is FILLING (the row pass writes
rows 0 to 31), FULL, DRAINING (the column pass reads it) and then free again. A row goes to bits 127:0 of its address
with bits 255:128 written as zero, so only addresses 0 to 31 of each macro are used. Each macro carries the
load-new-taps tag of its tile. The read data is registered before the 16-bit value select. Each macro has one writer
or one reader at a time, so the two passes never meet on a macro.


Column pass
===========

The column pass works on one pixel column k of the tile at a time. For 32 cycles it reads transpose address r = 0 to
31 and takes value k as y[r]. Its ring of 32 slots of 14 bits is loaded from the shadow table with slot s = T[(-s)
mod 32], rotates one slot a cycle towards higher slots, and multiplier m takes slot 4m. The 8 products (16 by 14
bits, 30 bits) feed 8 accumulators of 36 bits. Each multiplier is a Baugh-Wooley carry-save tree whose sum and carry
are registered and added in the next stage, two cycles in all. After 32 cycles the accumulators are rounded half-even
by 15 bits and saturated to 16 bits, and the 8 pixels of column k go to the output stage.

A column starts only when the output stage has room for its 8 pixels, so the pipeline never stops in mid-column. A
tile takes 8 x 32 = 256 cycles, the same as the row pass. Output m is one instance of ``sra_col_slice``, found as
``u_transform.u_col_pass.g_slice[m].u_slice`` (m = 0 to 7).


Output stage
============

The output stage holds up to two columns of 8 pixels and sends two beats a column. ``pix_valid`` and ``pix_data``
are registers behind a skid buffer, so ``pix_ready`` reaches only the skid buffer's control within the cycle.


Throughput
==========

The row pass sets the pace at 256 cycles a tile. The column pass cannot start a tile until the row pass has written
row 31 of it, and the row pass cannot start the tile after next until the column pass has drained that macro. Each
tile therefore costs 256 cycles plus the row-pass latency from its last beat to the write of row 31 and the hand-over
of the macro. The strip hand-over adds the reader's start-up. These gaps must stay within the 398 cycles of margin
per strip, an average of 12 cycles for each of the 33 hand-overs. The sustained workload run measures the result
(``strip_cycles``) as 8,304 cycles, 112 over the 8,192 of the row pass.


Arithmetic
==========

Each pass is specified as a (TILE / 4) x TILE matrix M with M[k][n] = T[(n - 4k) mod TILE], which is 8 x 32 as built.
Each row of M is the tap table rotated four places further than the row above. The row pass applies M to each 32-point
tile row and the column pass applies M to each 32-value tile column of row-pass results. Sums are exact integers, each
pass rounds half-even once and saturates to 16 bits. The element formulas and the rounding rule are given in the
interface specification, section Pixel output. The hardware widths follow from the ranges.

====================  ========================  ====  ======================================================
Quantity              Format                    Bits  Range
====================  ========================  ====  ======================================================
Count x               unsigned integer          4     0 to 15
Tap T                 signed, 13 fraction bits  14    -8,192 to 8,191 (-1.0 to just under 1.0)
Row product x T       signed, 13 fraction bits  18    magnitude at most 15 x 8,192 = 122,880
Row sum of four       signed, 13 fraction bits  20    magnitude at most 491,520
Row accumulator A     signed, 13 fraction bits  24    magnitude at most 32 x 122,880 = 3,932,160, below 2^22
Row result R          signed, 10 fraction bits  16    A / 2^3, rounded half-even, saturated
Column product R T    signed, 23 fraction bits  30    magnitude at most 32,768 x 8,192 = 2^28
Column accumulator B  signed, 23 fraction bits  36    magnitude at most 32 x 2^28 = 2^33
Pixel P               signed, 8 fraction bits   16    B / 2^15, rounded half-even, saturated
====================  ========================  ====  ======================================================

Neither accumulator can overflow. The widths are those that TILE = 64 needs, so they hold at either size. The row
result saturates when the magnitude of A / 8 exceeds 32,767, which a tile row of high counts reaches, and the pixel
saturates in the same way.


Register path
=============

The AHB-Lite slave runs on clk_fabric and serves ID, GEOMETRY and STATUS itself. The core registers (APPLY,
COUNT_CLEAR, the three counters and the 32 taps) are reached through sra_reg_cdc. The fabric side holds the address,
write data and direction and raises a request. The core side synchronizes the request, performs the access, holds the
read data and raises an acknowledge. Each flag returns to zero before the next access starts. The master tap table
(32 x 14 bits) has no reset. The reload arm, ``taps_valid`` and the counters reset with the core.


Memories
========

=====  ===============  ============================================  ===================================
Count  Macro            Size and pins                                 Use
=====  ===============  ============================================  ===================================
8      fakeram_256x128  16.72 x 84.0 um, pins on the west edge on M4  strip buffers A and B, banks 0 to 3
2      fakeram7_64x256  33.25 x 46.8 um, pins on the west edge on M4  transpose tiles 0 and 1
=====  ===============  ============================================  ===================================

Both are single-port macros with pins ``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in`` and ``rd_out``. At a
rising edge with ``ce_in`` high, a write replaces the addressed word and ``rd_out`` takes the old contents of the
address. With ``ce_in`` low, ``rd_out`` holds. Their Liberty models are typical-only, with an access of 218 ps for
the 256x128, and they are timed with a 10% derate. All timing figures that rest on them (the scatter forward loop,
the bank read into the row reader, the transpose read) is an estimate. The testbench uses the project's own
behavioural models of both macros.

The macro area is 8 x 1,404.5 + 2 x 1,556.1 = 14,350 um2.


Clocks, resets and modes
========================

==========  =============  ==========  =========================
Clock       Function mode  Shift mode  Uncertainty (setup, hold)
==========  =============  ==========  =========================
clk_core    909 ps         10 ns       27 ps, 8 ps
clk_fabric  2.5 ns         10 ns       75 ps, 8 ps
==========  =============  ==========  =========================

All registers reset synchronously, because ASAP7 has no scan flop with an asynchronous reset.

``rst_core_n`` is sampled by a two-flop synchronizer on clk_core, for assertion and release alike. Its output is
``rst_port`` (active high), and a third flop gives ``rst_logic`` one edge later. ``evt_ready`` and ``pix_valid``
reset on ``rst_port`` and everything else in the core resets on ``rst_logic``, so the port registers close one edge
before the logic behind them is reset. The synchronizer flops are not scanned, and ``scan_mode`` bypasses them
(``rst_port`` and ``rst_logic`` then follow ``rst_core_n`` directly).

A core reset alone clears the strips in flight, the counters, ``taps_valid``, the reload arm and buffer ownership.
After release the core writes zeros to all 256 words of the eight strip macros at once (256 cycles), and
``evt_ready`` stays low until that clear is done and an APPLY write has set ``taps_valid``. The first strip after the
reset is the first of a frame, so the reload armed by that APPLY loads both rings. The master tap table is kept. The
fabric side keeps running, fabric registers answer and core registers answer ERROR.

``rst_fabric_n`` is HRESETn, released synchronously to clk_fabric, and it is the AHB slave's synchronous reset
without a synchronizer. The slave is then out of reset for the first transfer that the master starts after HRESETn
rises. A fabric reset alone leaves the core running and events and pixels flowing. A register handshake that it
interrupts completes whole or not at all.

=====  ===========================================================================  ==================================
Mode   Settings                                                                     Use
=====  ===========================================================================  ==================================
func   ``scan_en`` = 0, ``scan_mode`` = 0                                           operation at 909 ps and 2.5 ns
shift  ``scan_en`` = 1, ``scan_mode`` = 1 by case analysis, both clocks at 100 MHz  scan shift, reset synchronizers
                                                                                    bypassed
=====  ===========================================================================  ==================================


Clock-domain crossings
======================

Each crossing goes through sra_sync (two flops) or carries data that is held stable while a synchronized flag
travels. Crossing paths are bounded by ``set_max_delay -ignore_clock_latency`` of at most 909 ps with
``set_false_path -hold``, never by clock groups.

==============================  ==========  ==========  ==============================================================
Signal                          From        To          Scheme
==============================  ==========  ==========  ==============================================================
``rst_core_n``                  pin         clk_core    sra_reset_sync, two flops
request                         clk_fabric  clk_core    sra_sync
acknowledge                     clk_core    clk_fabric  sra_sync
address, write data, direction  clk_fabric  clk_core    held from the request, sampled after the synchronized request
read data                       clk_core    clk_fabric  held from the acknowledge, sampled after the synchronized
                                                        acknowledge
core_up (``!rst_logic``)        clk_core    clk_fabric  sra_sync
==============================  ==========  ==========  ==============================================================

Held data is loaded at the edge that starts a handshake and is sampled two or more destination edges later. The
shortest such interval is two clk_core periods (1.8 ns), twice the 909 ps bound. Only the request flop and the
acknowledge flop have a reset. Held data has none, so a reset on one side never changes data that the other side is
still sampling. After its reset, neither side starts a handshake until it sees the other side's flag low.


Floorplan
=========

The RTL is frozen at commit 37baadd. The outline was then fixed in the floorplan script from the area of the frozen
RTL's synthesized netlist (run 23) at 53% utilization, 1.5 times as wide as high, on the site and row grid. From the
freeze on, an RTL change needs a reason from a report, a review or a failing test. The plan for 50,000 cells and the
figures of run 23 are below.

==============  =====================  ======================  ====================================
Item            Plan                   Run 23 (fixed)          Derivation
==============  =====================  ======================  ====================================
Standard cells  7,500 um2              7,114 um2               Liberty area at synthesis
Macros          14,350 um2             14,348 um2              macro outlines
Core area       41,200 um2             40,560 um2              21,462 um2 of cells and macros at 53%
Core outline    250 x 167 um           246.672 x 164.430 um    1.5:1, on the site and row grid
Die             -                      248.832 x 166.590 um    core and a 1.08 um margin, 41,453 um2
==============  =====================  ======================  ====================================

The north band is the full height of the strip macros (84.0 um). It holds the eight strip macros as four facing
pairs, banks 0 to 3 from west to east. In each pair bank b of buffer A is mirrored (pins east) and bank b of buffer B
is unmirrored (pins west), across a channel of about 20 um that holds lane b of the scatter and the read register of
bank b. The backs of neighbouring pairs abut. A pair is 16.72 + 20 + 16.72 = 53.44 um wide, the row of four is 213.8
um, and it is centred in the 250 um width.

The south band below it is about 83 um high.

======  ==============================================================================================================
Region  Contents
======  ==============================================================================================================
West    ingress and the lane routing beside the ``evt_*`` pins, the AHB slave, the crossing and the core registers
        beside the ``ahb_*`` pins
Centre  the row pass as 8 slice columns, then the column pass as 8 slice columns, about 110 um in all (about 7 um a
        column). The master tap table sits beside the row-pass columns.
East    the two transpose macros as a facing pair with a channel of about 20 um for the write word and the read
        register and mux, and the output stage beside the ``pix_*`` pins
======  ==============================================================================================================

The accumulator, product pipeline and tap ring registers of output k of each pass are placed by script in column k
before global placement, and the rest of the logic is placed around them. The ring wrap (slot 0 takes slot 28 in the
row pass, slot 0 takes slot 31 in the column pass) crosses the width of its pass, about 55 um, between two registers.

Pins are placed by script.

====================================  =========================================================================
Position                              Pins
====================================  =========================================================================
West, south band                      ``evt_valid``, ``evt_data[31:0]``, ``evt_ready``, beside the ingress
East, south band                      ``pix_valid``, ``pix_data[63:0]``, ``pix_ready``, beside the output stage
South, west part                      ``ahb_*``, ``clk_fabric``, ``rst_fabric_n``, beside the AHB slave
South, middle                         ``clk_core``
South, west of the transpose macros   ``rst_core_n``, ``scan_en``, ``scan_mode``, ``scan_in[15:0]``,
                                      ``scan_out[15:0]``
====================================  =========================================================================

Pins on the west and east edges are on M4 and pins on the south edge on M5. The north edge has no pins.


Clock tree
==========

The clk_core tree is built with LVT buffers. The register tree is built first, and the macro clock pins (which face
the channels) are then hung on it.

The eight strip macro pins lie at the top of the north band, where no branch of the register tree passes, so they have
a tree of their own. A BUFx12 trunk below the middle of the band drives a BUFx12 below each half of it, and each of
those drives a BUFx12 in the channel of two bank pairs, level with the macro pins, which clocks both macros of the
pair. The climb to the top of the band is thus on nets above the leaves, which the routing rule below keeps on M4 to
M7, and each pair's own net is a short run across its channel. The trunk is fed from the ``clk_core`` pin through a
chain of BUFx4, the first at the pin, as many as bring the strip macros closest to 10 ps before the median register.
The macros are kept ahead of the registers because their inputs need about 50 ps of hold. The two transpose macros
have a BUFx8 each, fed from one level above their nearest leaf.

The tree builder balances the registers behind a clock gate coarsely, so each gate whose registers come more than 5 ps
from the median on average is hung on a nearby net of the register tree that brings them closer. The registers on the
``evt_*``, ``pix_*`` and ``ahb_*`` paths sit at the die edges, about 125 um either side of the clock pin, and stay on
the register tree. The tree alone held the ``evt_*`` and ``pix_*`` registers within 15.7 ps of the mean arrival (run
27), and leaves of their own, balanced at the placement estimate, came to 15.5 ps once routed (run 31), against a
limit of 45 ps.

Clock routing
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Nets
     - Layers
     - Rule
   * - Above the leaves: port nets, trunks, strip-macro trunk and branches, tree levels, clock-gate inputs
     - M4-M7
     - twice the minimum spacing on M4-M7, the minimum at pin access on M2 and M3
   * - Leaves: nets that reach a register or macro clock pin, the strip pair nets among them
     - M2-M7
     - default width and spacing

The register and clock-gate clock pins are on M1 and the macro clock pins on M4. M2 and M3 carry the pin access of
every cell and the highest demand, a quarter of their tracks at global route against a fifth on M4 and under a tenth
on M5 and M7 (run 33), so the nets above the leaves start at M4. M6 and M7 alone were tried (run 33), but with M6 as
their only horizontal layer the global router did not converge, since the M6 straps take part of the tracks every 5.4
um. The spacing rule lowers the coupling of the upper nets, whose long runs carry most of the insertion delay, to the
signal wires beside them. The width is left at the minimum, because the insertion delay stays inside its cap without
it. The global router gives every net that reaches a register or macro clock pin the signal layers and has no
narrower range for such nets, so the leaves take M2 to M7, and the spacing rule is kept off them to leave the dense
lower layers their tracks. The floorplan rule script checks on the routed database that every net above the leaves
carries the rule and lies on M4 to M7, apart from pin access within 2 um of its pins, that every leaf lies on M2 to
M7, and that on M4 to M7 every wire and via of a net above the leaves keeps the rule's spacing from the wires, vias,
straps, macro pins and block pins of every other net and from unconnected macro pins.

The detailed router treats a guide's layers as a cost and not as a bound, so the layer range alone does not hold the
upper nets to M4-M7. Routed with the signals (run 34) they kept 48 runs on M2 and M3 away from their pins, and routed
alone on their guides (run 35) still 32, most of them jogs of one or two tracks. The upper nets are therefore routed
first and alone, with M2 and M3 closed to them by obstructions outside windows of 1 um around their pins (the clock
pass). The windows are open to every upper net, so a net can still jog on M3 inside the window of a neighbouring clock
pin (14 runs in run 35). Each net left with such a run is then routed again alone, with every other clock wire fixed
and only its own windows open (the clock repair, at most three passes, run 38). Before the signal route every upper
wire is written again as FIXED, because the router rips up a ROUTED net that takes part in a violation and did so
after its third pass in run 36. The router keeps the design that it read at its first call in a session, so the clock
pass, each repair pass and the signal route run in OpenROAD sessions of their own (run 37).

The router holds another net's wire only to the layer's spacing from a FIXED wire, because it applies a rule's
spacing only to wires that are not fixed. In run 40 the signal route left 27 short runs of upper nets on M4 and M5, each within
2 um of its own pins, at the minimum spacing from a signal wire. For the signal route each upper wire and via on M4 to
M7 is therefore surrounded by an obstruction that reaches the difference between the rule's spacing and the layer's,
so that a wire that keeps the layer's spacing from the obstruction keeps the rule's spacing from the clock wire. An
obstruction that would come within the layer's spacing of another net's pin is left out, so that the pin stays
reachable, and the obstructions are removed before the database is written. The ECO stage does the same for its
incremental route. With them (run 42) no wire or via of another net lies closer to an upper net on M4 to M7 than the
rule allows, and the signal route needed no more passes than before. On M2 and M3 the upper nets reach their pins
inside the 1 um windows, and there the signal wires keep the layer's spacing from them, as a rule tapered at its pins
would. The rule script counts the pairs of metal there that are nearer than twice the layer's spacing (1,641 in run
42, against 1,586 in run 41) and does not judge them.

================================================================  ======  ============
Target                                                            Limit   Corner
================================================================  ======  ============
clk_core insertion delay from the pin                             350 ps  slow
clk_core skew over registers and macro clock pins                 80 ps   slow
``evt_*`` and ``pix_*`` registers from the mean clk_core arrival  45 ps   every corner
``ahb_*`` registers from the mean clk_fabric arrival              125 ps  every corner
================================================================  ======  ============

The last two limits are 5% of the period of the clock. The top balances all 32 slices and the front end on one tree,
so the port budgets in the interface specification count from the mean clock arrival. The project's clock script
measures all four targets. Sign-off holds every register that a port reaches to the same window. In the functional
mode ``scan_en`` reaches every scan flop, so there the window covers all clk_core registers and is set by the skew
around the mean rather than by the port registers. The farthest clk_core sinks are the macro clock pins in the
north-west channel, up to about 250 um of wire from the pin.

Port margins follow from the budgets and the setup uncertainty.

=========  =======================================================================================================
Interface  Time left in the cycle
=========  =======================================================================================================
``evt_*``  909 - 364 - 27 = 518 ps from the pin to the first register, and the same from the last register to the pin
``pix_*``  909 - 455 - 27 = 427 ps
``ahb_*``  2,500 - 1,100 - 75 = 1,325 ps
=========  =======================================================================================================


Timing closure
==============

Placement is timed at the slow corner alone. From the clock tree on, the fast corner is loaded too, and each stage
repairs with a margin that covers the next estimate's error: 10 ps of setup and 15 ps of hold after the clock tree,
5 ps and 24 ps after global route, where slews are also held 20% under the limit. Nets of more than 64 loads are split
after the clock tree, because the global-route estimate of such a net's slew can fall a third short of the routed
figure.

After detailed routing the ECO stage times the design on its extracted wires. It swaps LVT logic cells on the worst
setup paths to their SLVT twins until 12 ps of setup are left. An SLVT cell has its twin's outline and pins, so the
swap changes no placement or wire, and the SLVT share stays far under its 28% limit. On every path with less than
12 ps of hold at the fast corner it then swaps the LVT cells, the launching register included, to their RVT twins,
as long as each cell's output keeps 40 ps of setup at the slow corner. Where a path still has less than 12 ps, it
inserts hold buffers. Fill is removed, only the new buffers are legalized, the wires of the nets on them and of the
nets that cross them on M1 to M3 are removed, and the router routes those nets again with every other wire kept. The
stage fails on any routing or antenna violation, and the final stage extracts the repaired design again. Buffers
are the last resort because the router passes over the whole design however few nets it has to route: on run 31's
routed design 38 buffers took the first pass 34 minutes and left 340 violations for the later passes (run 32).

Block margins
-------------

A top that times Verden-SRA flat extracts the block's wires again beside its own, builds its own tree to the
``clk_core`` pin and may add crosstalk, none of which this flow analyses. The block therefore keeps 10 ps of setup at
the slow corner and 10 ps of hold at the fast corner on its own extracted design, on top of the uncertainties and
derates of the constraints, which stay as specified. The figure is the size of the block's own change from a wire
estimate to extraction: hold fell from +15.7 ps at global route to +5.6 ps once extracted in run 31, a change of the
kind that a new extraction at the top brings. It is also more than the hold uncertainty of 8 ps and about 1% of the
clk_core period. The ECO stage aims 2 ps above each margin, and its timing agreed with sign-off's to 0.1 ps on both
in run 34. Sign-off holds both margins as goals on its setup and hold slack.

Power grid
==========

Signals use M1 to M7. The grid is built as follows.

======  =======================================================================
Layer   Use
======  =======================================================================
M1, M2  rails along the standard-cell rows
M5, M6  straps, which also cross the macros' M4 supply pins and connect to them
M7      straps
M8, M9  mesh of 1.6 um straps, every 10.8 um for each net. The M9 straps are the block's supply pins.
======  =======================================================================

Static IR drop must stay within 3% per rail. The analysis uses 2.0 mW for each 256x128 macro and 1.5 mW for each
64x256 macro, 19 mW for the ten, on top of the power of the sustained workload (73.1 mW in all in run 18, about 105
mA per rail at 0.7 V). Each rail is fed at bump sites on M9, so that the 3% covers the whole path from the bumps to
the cells. The sites of a rail stand 43.2 um apart along the die and 50 um apart across it, 18 for VDD and 15 for VSS,
and the rows of the two rails alternate, 25 um apart. A bump is taken as a 16 um pad joined to the M9 strap of its
rail beneath it, so each site feeds that strap at five points over 16 um. The integration notes state these
assumptions.

No signal uses M8 or M9, so the mesh there is dense. With each net every 21.6 um and one feed point a bump, the drop
was 3.9% on VDD and 4.1% on VSS (run 18). With each net every 10.8 um and the bumps as pads, the same routed design
dropped 1.1% and 1.7% (run 24).


DFT
===

The design is full scan with 16 chains.

=======  ==========  =======================================================================
Chain    Clock       Contents
=======  ==========  =======================================================================
0        clk_fabric  the AHB slave and the fabric side of the crossing, 77 flops
1 to 15  clk_core    the rest of the core, balanced by the stitching script, 414 or 415 flops each
=======  ==========  =======================================================================

The design has 6,294 flops at TILE = 32, of which 6,291 are scanned (run 8). No chain is longer than about 600 flops, and none ends on the first
stage of a synchronizer. Flops are swapped to SDFH cells and stitched in placement order by odb scripts, because
``scan_replace`` fails on ASAP7. The reset synchronizer flops are not scanned. Clock gates take ``scan_en`` on their
test enable. ``scan_out`` is tied to zero in the RTL, and the flow connects it when it stitches the chains. A shift
simulation flushes a pattern through every chain.


Verification
============

A reference model computes the strip counts and both passes with exact integer sums from the tap table. The
self-checking top-level testbench is written from this specification and the interface specification against the
reference model, independently of the RTL. Its runs are these.

===================  =================================================================================================
Run                  What it drives and checks
===================  =================================================================================================
workload             sustained strips with each marker offered before the previous strip's row pass ends and fewer
                     events than the scatter can take. It prints ``FIGURE strip_cycles N``, the largest steady-state
                     count of cycles from the start of one strip's row pass to the next, which must not exceed 8,590,
                     and gives the activity for power.
scatter              one word at spacings of one to four cycles with and without waits, same-bank bursts of different
                     words, all banks and both buffers. One word of every bank in both buffers is filled, each nibble
                     9 to 20 times at spacings of one to four cycles. Exact counts, and the 7-cycle assertion.
markers              markers at peak rate with events behind them on the words the reader takes first, with the other
                     buffer free and busy, a bank conflict just before a marker, empty strips and frame-end markers
counters             counts past 15 and ``SAT_COUNT``. Strip 0 must reach both 16-bit limits for row results and for
                     pixels.
backpressure         ``pix_ready`` held low and toggled, output stability, ``evt_ready`` falling, nothing dropped.
                     ``pix_ready`` is also stopped near the end of each tile, long enough for both transpose tiles to
                     fill.
taps                 tap writes and APPLY in mid-frame, a tap write after APPLY, an asymmetric table with a single
                     count
core_reset           core reset in mid-traffic, with ``evt_valid`` high, at each phase of a register write and read,
                     APPLY after reset, and accesses in the first cycle after the reset ends. The earliest and latest
                     edges at which ``evt_ready`` falls and rises are checked.
fabric_reset         fabric reset at each phase of a core register write and read, and a write and a read in the first
                     cycle after HRESETn rises
ahb                  all registers, reset values, access rules and ERROR responses
random               random traffic, markers, back-pressure and register accesses against the reference model
===================  =================================================================================================

Two Murphi models check the protocols before the scatter RTL is written. ``make model`` runs them with rumur, outside
CI.

* The strip ownership model covers the two buffers between the scatter, the lanes and the row reader, with markers,
  stalls and resets. A message that a state does not expect is an error. It checks that events land only in owned
  buffers, that a strip is handed over complete and in close order, and that the design cannot deadlock.
* The scatter lane model runs the lanes cycle by cycle with their queues, the write stage, the forward register and
  the admission rule, at two banks of two words with both buffer bits. It checks that each accepted event is
  counted once and written within 7 cycles.

Each counterexample becomes a bench test. A short four-state simulation (Icarus) checks that no control output is
unknown after reset, and the scan shift simulation flushes all chains.

Sign-off runs the installed ``signoff`` command on the level ``verden_sra``, configured in
``signoff/verden_sra.toml`` with the locked limits in ``signoff/verden_sra.limits.toml``, in the modes ``func`` and
``shift``. The goal ``bench_strip_cycles`` takes the figure of the workload run. The SLVT share (at most 28% of
cells), insertion delay, skew, utilization and slice placement are measured by the project's own scripts.

Known weaknesses
----------------

The bench leaves these gaps.

* The buffer-bit compare of the scatter forward path is exercised in one random lane per run, and only the boundary
  between strips 0 and 1 has the other buffer free at the marker.
* A sampled stuck-at-1 fault on bit 48 of the buffer B read data of lane 0 was not detected by the bench.
* The check on the release window of ``evt_ready`` runs only when APPLY completes before the 256th edge after the
  release.
* The check on the earliest fall of ``evt_ready`` needs ``evt_ready`` high with no event offered for 8 cycles before
  the reset edge.
* The strip-buffer assertion ``a_close_owned`` fires before reset from a random initial state in the project's
  random-start simulations.


Release 1.2: frame counter ECO
==============================

Release 1.2 adds FRAME_COUNT at 0x02C, bit 3 of COUNT_CLEAR and revision 2 in the ID, as the Verden-SRA interface
specification gives them, as a functional ECO on release 1.1's routed database. Ports, pins, outline, macros, taps,
power grid and every existing cell's place are kept, so the LEF and the top-level floorplan stay as they are.
``rtl/``, ``tb/`` and the flow scripts stay release 1.1's, so ``make`` still builds release 1.1's database and
``signoff/verden_sra.toml`` still signs it off.

Sources
-------

``eco/rtl.patch`` and ``eco/bench.patch`` change the RTL, the reference model and the testbench. ``make eco-src``
applies them to a copy in ``build/eco/src`` and writes a design file that points at it. The copy is synthesized with
the block's own script and is the reference for equivalence. The frame strobe is the ingress's registered marker
qualified by its frame-end bit, taken into one pulse register beside the other counters' pulses, so the RTL gains
exactly the 33 registers that the edit adds (E3).

Edit
----

``eco/frame_count_edit.sv`` states the change on the nets of release 1.1's netlist. Each of its inputs is a net of
that netlist, either the QN output of a register (which carries the register's inverted value), the buffered net of
an input port, or the net on a register's D pin. Each output takes over a D pin.

==========================  ========================================================================================
Part                        Edit
==========================  ========================================================================================
Frame counter               pulse register and 32-bit counter, reset by a copy of the reset synchronizer's output
                            mux and cleared by a COUNT_CLEAR write with bit 3
Read data                   FRAME_COUNT ORed into the D input of each bit of the crossing's read register when a read
                            of 0x02C is taken, since release 1.1 reads zero there
0x02C decode                a legal transfer to 0x02C sets the request instead of the ERROR response, and loads the
                            held address and direction like the other core offsets
ID                          bits 0 and 1 of the read data forced to the revision 2 value on a read of 0x000
==========================  ========================================================================================

The edit is mapped with the block's synthesis settings (``eco/edit_synth.tcl``) to 359 cells, 33 of them registers.
Existing cells are not renamed, resized or removed. ``make eco-edit-proof`` applies the edit to release 1.1's
synthesized netlist and proves with Yosys that the D input of every register that the change adds or feeds (107
registers) equals that of the patched synthesis, from paired register states. A copy with two counter bits swapped
must fail the proof. CI runs it on every landing. The sign-off configuration proves the routed netlist against the
patched RTL again (``equiv`` and ``rtl``).

The one-hot bit that synthesis gives the crossing's CORE_ACCESS state (``u_cdc.core_state[1]``) is named in the edit
script. The proof covers that choice, since a wrong bit leaves the read and clear terms unproved.

Verification of the change
--------------------------

The bench patch adds FRAME_COUNT to the model as a fourth counter, predicted like the other three, and reads it
wherever they are read. The existing runs gain these checks, and no run is added.

===================  =================================================================================================
Run                  Release 1.2 checks
===================  =================================================================================================
workload             one frame end with bit 16 and one without, FRAME_COUNT exactly 2 at the end
markers              a frame end that closes an empty strip, counted before that strip is output
counters             a clear of bit 3 alone, clears of the other bits that keep FRAME_COUNT, and a clear of
                     EVENT_COUNT and FRAME_COUNT steered onto the cycle of the frame's increment and the cycle before,
                     read back to back, so that the clear must win and both counters follow an acceptance alike
backpressure         FRAME_COUNT and EVENT_COUNT read while the closed strip waits for output
core_reset           FRAME_COUNT nonzero before a reset in mid-traffic, ERROR while the core is down, zero after, and a
                     read in the first cycle after the reset
fabric_reset         a FRAME_COUNT read in the first cycle after HRESETn rises
ahb                  0x02C read, written (read-only) and with wrong sizes, ERROR at 0x01C, 0x030, 0x034, 0x03C and
                     0x02D to 0x02F, and 0x030 then 0x02C back to back
random               FRAME_COUNT among the counter reads, random clears of all four bits
===================  =================================================================================================

The wrap at 2^32 is not simulated, since the bench cannot preload a register inside the block and 2^32 frame ends
take too long (E2). It rests on the equivalence proof of the 32-bit increment that the other counters share. On the
patched copy the bench passes 15 of 15 items, 30 of 30 drawn mutants and 20 of 20 in control logic are caught, and
coverage is 100% of lines and 98.9% of branches. The three branches missed are in release 1.1 code.

Placement, clock and scan
-------------------------

Each new cell is aimed at the mean of the pins on its nets, the placed pins fixed and the new cells moving with it
over 50 rounds. Nets of more than 24 pins (resets, scan enable) are left out of the mean. Fill inside a window of
twice the cell's width and three rows around each target is removed, every other cell is locked, and only the new
cells are legalized. Where the targets crowd, that fill does not hold the cells, and the windows are doubled until
it does (four times the first size on run 44's routed database). Fill beside an upper clock net's wires on M1 to M3
stays, so that no new cell lands where those fixed wires reach their pins. LVT and SLVT fill goes back into the gaps
that the new cells leave. RVT fill is not used, because it would bring RVT obstructions into the LEF abstract.

Each new register is a scan flop (SDFH of the synthesized drive) and hangs on the clk_core leaf net, of those that clock
the existing counters, whose driver is nearest. No clock buffer is added. Its SE pin joins the scan-enable net of the
nearest existing clk_core scan flop, within the flow's fanout limit of 64, so that the ``scan_en`` port still drives
only its input buffer and its load in the timing model stays release 1.1's. Tying the SE pins to the port's own net
instead, as run 48's first route did, put 33 more pins and 57.5 fF on the port, and left the clock gates' scan-enable
paths at -11.6 ps of setup at SS in the flow's timing. The new flops join the ends of the clk_core chains, nearest chain
end first: every chain is first brought up to the shortest length that holds all the flops, then the rest go to the
nearest chain below the longest, so the clk_core chains stay within one flop of each other and each still ends on its
own ``scan_out`` (E4). Within a chain the flops follow in order of distance from the old end. The scan output of each
chain moves from the old last flop to the new one, on the pin of the output buffer where there is one. A link longer
than 40 um, from a chain's old end to its first new flop or from its last new flop to the ``scan_out`` buffer, gets an
LVT BUFx4 beside its driver, legalized into fill like the other new cells, because the new flops lie near the counters
and the chain ends anywhere. Without those buffers run 48's build had 70 pins over the 320 ps slew limit at SS, many of
them on links driven by release 1.1's SDFHx1 chain ends, which have no room to grow. The dry run on run 46's database
gives 30 links of 42 to 203 um, 389 cells in all and 1,807 nets to route again, and with placement parasitics 5 pins
over the limit, on the counter's own nets and a link buffer's load, which the repair stage can mend by sizing the new
cells; without the buffers the same estimate gives 74.

Routing and repair
------------------

The global route of release 1.1 is loaded first, so that only the nets that the edit touches are routed again. Their
wires are removed: the nets on a new cell, the nets whose pins changed (the old D-pin nets, the old chain ends and their
scan output nets), and every net with a wire on M1 to M3 within 0.2 um of a new cell, since the router keeps a routed
net as it is in its first passes and would leave it on the new pins. The upper clock nets are fixed and kept, and the
script stops if one of them is touched. The router then runs with the clock keep-outs of the signal route, 12 threads
and up to 64 passes. After the route, ``eco/repair.tcl`` repairs timing on the extracted design to 12 ps of setup at SS
and 12 ps of hold at FF (E5), and the final stage extracts it again. It is release 1.1's ECO stage with four changes,
since ``flow/eco.tcl`` stays as released. Slew and capacitance are repaired first, with LVT buffers and sizing (run 48's
sign-off found 70 pins over the 320 ps slew limit at SS on the ECO's nets); a resized cell of release 1.1 keeps its
place or goes back to its master, and the stage stops while violations are left. Hold is repaired with LVT buffers alone
and no cell is swapped to RVT: an RVT cell brings the RVT implant layers into the LEF abstract's obstructions, which in
run 48 (two RVT swaps and an RVT buffer) made the LEF differ from release 1.1's in four lines (E6). That repair needed a
buffer in any case, for 7.2 ps of hold at the new ``frame_count[0]`` scan input, and once a buffer is routed in, a swap
saves no routing. The refill after the buffers offers SLVT fill beside LVT, since the placer finds no LVT fill beside
release 1.1's SLVT swaps (DPL-0050). The setup swaps skip path points on ports, where release 1.1's stage stopped on a
path from ``scan_en`` in run 48's first attempt. Setup swaps to SLVT remain, since SLVT cells are in release 1.1's
abstract already.

The repair after the route cannot mend the long scan links within the ECO's bounds: from release 1.1's chain ends,
whose SDFHx1 drivers have no room to grow, to the new flops, and from the new chain ends to the ``scan_out`` buffers.
On run 48's routed database it left 18 pins over the limit on them, so the ECO script buffers those links before the
route (above). With them, run 49's route converged and its sign-off found no pin over the slew limit.

The bound on rerouted nets is the number of nets whose wires the ECO removes on purpose: 1,615 from the ECO script (468
nets on a new cell or with changed pins, and 1,147 more with a wire over a new cell) and 25 from the repair stage around
its one hold buffer, 1,640 in all (run 48, before the repair stage was reworked; the bound is set again from the first
build that signs off). The router may change other nets' wires where it repairs violations, and a count above the nets
that were opened would show that it spread beyond them, which is what finding E1 guards against. The sign-off command
measured 1,570 rerouted nets in run 48. In run 49 the ECO script opened 1,807 nets with the link buffers and the repair
stage 120 around its six buffers, and the command measured 1,824, so the bound is not met.

Sign-off of the ECO
-------------------

``signoff/verden_sra_eco.toml`` includes the same locked limits and the block's shared settings, points its design at
the patched copy and its files at the ECO's results, and has a frozen table with release 1.1's final database as its
start: ports, pins, pin order, outline and placement are kept, with fill excepted because new cells take its place.
Its own goals are 0 cells moved and at most 400 cells added, beside the block's 10 ps margins. The project's own
scripts run on the ECO's database as on the block's, and the LEF is compared with release 1.1's from its second line
on, because the first names the database (E6). ``make signoff`` signs off release 1.1 and then release 1.2.

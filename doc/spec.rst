.. ----------------------------------------------------------------
.. spec.rst    Iskar-PME design specification
.. ----------------------------------------------------------------

============================
Iskar-PME specification
============================

1 Design
========

Iskar-PME refines inverse depth for 16 x 16-pixel reference tiles by
learned PatchMatch propagation. The NPU to the west sends features, learned
offsets, initial hypotheses and configuration on a 256-bit AXI4-Stream. The
top, ``iskar_pme``, decodes the packets and loads ``NUM_TILES`` identical
tile partitions, ``iskar_tile``. Each tile scores eight candidate depths for
each of its 256 pixels against two source views, keeps the best, and
repeats for N iterations. The top merges the tiles' results onto a 64-bit
valid-only stream at the east edge, where the upsampler takes them on a
fixed schedule.

The design is built in ASAP7 as two levels: the tile, hardened once and
placed ``NUM_TILES`` times, and the top. The ports, packets, registers and
reset behaviour are specified in the interface document (*Iskar-PME
interface*), which is part of this specification.

The targets are listed below. They hold at SS (0.63 V, 100 C) with 5% OCV,
and hold is also met at FF.

==============================  ==================================================
Item                            Target
==============================  ==================================================
Core clock                      1.125 GHz (888 ps), uncertainty 27 ps setup, 8 ps
                                hold
Scan shift clock                200 MHz (5.0 ns) on ``clk``, same uncertainty
West stream                     input delay 400 ps, output delay 400 ps
East stream                     output delay 355 ps
Throughput                      about 200 pixels per 1,000 cycles with 8 tiles,
                                about 157 with 6
Latency                         at most 44 cycles from a pixel's offset read to
                                its winner's write
Cell mix                        SLVT at most 32% of cells at every level
Tile outline                    rectangle about 3:2, long side north-south, 52%
                                utilization, routing M1 to M5
Top outline                     rectangle about 2:1, long side west-east, routing
                                M1 to M7, channels between tiles at most 12 um
Static IR drop                  3% per rail in total: 0.6% tile, 2.4% top
==============================  ==================================================

2 Tile memories
===============

Each tile holds eleven SRAMs, listed below. A bank holds the 32 x 32 window
of one view at one row and column parity, so the four taps of any 2 x 2
neighbourhood lie in four different banks.

=====================  ===========  ==================================================
Memory                 Macro        Contents and address
=====================  ===========  ==================================================
``ref``                256x128      Reference features of pixel p at address p
``bank_v<v>_<r><c>``   8 x 256x128  Window of view v at row parity r and column
                                    parity c (e even, o odd); position (wx, wy) at
                                    address 16 (wy >> 1) + (wx >> 1)
``offset``             256x64       Offset word of pixel p at address p
``hyp``                256x64       Hypothesis word of pixel p at address p
=====================  ===========  ==================================================

Each SRAM sits behind a wrapper, ``iskar_sram_256x128`` or
``iskar_sram_256x64``, around the kit's ``fakeram_256x128`` or
``fakeram_256x64``. A read returns the word on the clock edge after the
address is presented. A write replaces the whole word.

3 Arithmetic
============

The arithmetic below is exact, and the reference model (``model/``) follows
it bit for bit. Division by a power of two means floor division (an
arithmetic right shift). Pixel p has x = p mod 16 and y = p / 16. The
iteration index i runs from 0 to N - 1, and f = i mod 2 is the field that
iteration i reads.

3.1 Neighbour
-------------

For candidate k (0 to 7) the offset word gives dx and dy. The neighbour is
nx = clamp(x + dx, 0, 15), ny = clamp(y + dy, 0, 15), n = 16 ny + nx, and
its depth is q = DEPTH<f> of the hypothesis word of pixel n, unsigned.

3.2 Projection
--------------

For view v, with the terms of interface section 4.4,

    U = u0 x 2^16 + ux x x x 2^10 + uy x y x 2^10 + uq x q,
    u = U / 2^16,

and V and v likewise. u and v are positions in 1/16 pixel. U needs 36 bits
signed, and u 20 bits signed. The view is inside when 0 <= u <= 495 and
0 <= v <= 495 (up to 30 15/16 pixels), so that all four taps lie in the
window. Otherwise u and v are clamped into [0, 495] and the view is
outside. Candidate k is valid when both views are inside.

3.3 Taps and bank addresses
---------------------------

With u and v clamped, ui = u >> 4, fu = u mod 16, vi = v >> 4 and
fv = v mod 16. The four taps are the window positions (ui, vi),
(ui + 1, vi), (ui, vi + 1) and (ui + 1, vi + 1), named T00, T01, T10 and
T11. Since ui and vi are at most 30, every tap lies in the window. Bank
(r, c) holds the tap whose row parity is r and column parity is c, at
address 16 (wy >> 1) + (wx >> 1). The taps are put back in order by the
parities of ui and vi (the parity select).

3.4 Interpolation
-----------------

For each channel c, with signed taps,

    a = T00 (16 - fu) + T01 fu,
    b = T10 (16 - fu) + T11 fu,
    s = a (16 - fv) + b fv,

where s lies in [-32,768, 32,512]. In revision A the interpolated channel is
I = s / 256 (floor), a signed 8-bit value. In revision B, when ROUND is 1,
I is s / 256 rounded half to even: with r = s / 256 and m = s mod 256, I is
r + 1 when m > 128, or when m = 128 and r is odd, and r otherwise. I never
exceeds 127.

3.5 Correlation and score
-------------------------

With the reference channels R (signed),

    C_g = sum over c = 4g .. 4g+3 of R_c x I_c        (g = 0 to 3, 18 bits signed)
    S_v = sum over g of w_g x C_g                     (28 bits signed)
    score_k = VW0 x S_0 + VW1 x S_1                   (37 bits signed)

where w_g are the group weights of the global configuration and VW0 and
VW1 the view weights of pixel p's own hypothesis word.

3.6 Winner
----------

The winner is the valid candidate with the highest score, ties going to the
lower k. Invalid candidates rank below every valid one. With a winner,
the new depth is its q and the confidence is clamp(score / 2^16, 0, 65,535).
With no valid candidate, the new depth is pixel p's own DEPTH<f> and the
confidence is 0.

The winner write replaces pixel p's hypothesis word: DEPTH<1-f> takes the
new depth and CONF the confidence; DEPTH<f>, VW0 and VW1 are written back
unchanged.

3.7 Readout
-----------

After the last iteration the tile reads its hypothesis words in pixel order
and sends DEPTH<N mod 2> and CONF of each pixel, one pixel a cycle.

4 Tile pipeline
===============

Every cycle one candidate is scored against one view. Pixel p of iteration
i occupies a 16-cycle frame, and in frame cycle t = 2k + v it issues
candidate k against view v, so an iteration of 256 pixels takes 4,096
cycles. The stages, counted from the offset read of a pixel, are given in
section 4.1; the ``hyp`` port is shared by fixed slots (section 4.2).

4.1 Stages
----------

Cycle 0 of a pixel is the cycle in which its ``offset`` read is presented,
and it is also the first cycle of the pixel's 16-cycle frame. Offset reads
of successive pixels are 16 cycles apart, and iterations follow each other
without a gap. A slot (k, v), with s = 2k + v, passes the stages below, one
cycle each. The pipeline never stalls.

The stages of a pixel are listed below, by the cycle in which their logic
works. What a stage produces is registered at the end of that cycle.

===========  ==========================================  ==============================
Cycle        Work                                        Registered
===========  ==========================================  ==============================
0            ``offset`` read of pixel p                  (SRAM)
1            Offset word out                             Offset word, x, y and field
2 + 2k       Neighbour position of candidate k, clamped  ``hyp`` neighbour address
3 + 2k       ``hyp`` neighbour read                      (SRAM)
4 + 2k       DEPTH<f> select                             Candidate depth q
5 + s        Projection products, reduced per axis       Four carry-save rows per axis
6 + s        Final sum, u = U / 2^16                     u and v
7 + s        Clamp, window check, bank addresses         Bank addresses and enables
                                                         beside the banks, fractions,
                                                         parities
8 + s        Source bank read                            (SRAM)
9 + s        View and parity select                      Four tap registers
10 + s       Row blends a and b                          Row sums
11 + s       Column blend, reduced                       Two carry-save rows per
                                                         channel
12 + s       Output adder and floor                      Interpolated channels I
13 + s       R x I products, reduced per group           Four carry-save rows per group
14 + s       Group sums                                  C0 to C3
15 + s       Group weighting, reduced                    Four carry-save rows
16 + s       View sum, reduced                           Two carry-save rows
17 + s       View sum adder                              S_v
18 + s       View weighting                              Two carry-save rows
19 + s       Sum over views                              score_k, after view 1
21 + 2k      Compare with the best so far                Best score, depth and validity
36           Winner word                                 (``hyp`` write)
===========  ==========================================  ==============================

The reference word is read in cycle 11 and registered in cycle 12, so it
serves cycles 13 to 28. The pixel's own ``hyp`` word (view weights and
DEPTH<f>) is read in cycle 14 and registered in cycle 15. Its view weights
are copied at the end of cycle 16, and the weight of the next slot's view
is selected into a register one cycle ahead of the view weighting, which
therefore uses them in cycles 18 to 33. A second copy of the own word,
made at the end of cycle 31, serves the winner write. Candidate k's depth
is kept in a nine-entry register chain that advances every second cycle,
and reaches the compare in cycle 21 + 2k.

The latency from a pixel's offset read to its winner write is 36 cycles,
within the specification's limit of 44. The interpolator's output stage
(cycle 12 + s) holds only a 16-bit adder, because the column blend is
registered in carry-save form, so the rounding of revision B can follow
the adder in the same cycle.

Selects that would otherwise drive hundreds of loads are registered in
copies. The view and parity selects of the tap stage and the fraction fv
of the column blend are kept in eight copies, one for each pair of
channels, and the fraction fu of the row blends in sixteen, one for each
channel. The projection's term select and the score's view selects are
registered from the phase counter one cycle ahead, which is exact because
the counter advances every cycle of a run. Each bank has its own read
enable register, which also selects the compute address at the bank's
pins in place of the load address.

4.2 ``hyp`` port slots
----------------------

The ``hyp`` port is shared by fixed slots, counted in cycles of the frame
(cycles after the frame's offset read, modulo 16). The slots are listed
below.

======================  ==================================================
Frame cycle             Access
======================  ==================================================
1                       Neighbour read of candidate 7 of the previous pixel
3, 5, ..., 15           Neighbour reads of candidates 0 to 6
4                       Winner write of the pixel two frames earlier
14                      Own read of the pixel
0, 2, 6, 8, 10, 12      Free
======================  ==================================================

The load writes ``hyp`` before the computation starts, and the readout
reads it after the last winner write, so neither meets a slot. The other
SRAMs see at most one access a frame (``offset`` in frame cycle 0, ``ref``
in frame cycle 11), and the banks of view 0 are read in even cycles and
those of view 1 in odd cycles. Every write of iteration i lands at least
2,159 cycles before the first read of that word in iteration i + 1.

4.3 Schedule
------------

If the tile samples its last data beat at edge B, the offset read of pixel
p in iteration i is presented in the cycle that starts at edge
B + 1 + 4,096 i + 16 p, and its winner is written in the cycle that starts
at edge B + 37 + 4,096 i + 16 p. The last winner write therefore starts at
edge B + 4,096 N + 21. The readout read of pixel k starts at edge
B + 4,096 N + 63 + k, and the result register takes it at edge
B + 4,096 N + 65 + k, so ``res_valid`` is high for pixel k just before edge
B + 4,096 N + 66 + k (interface section 6).

A tile is busy from its first payload beat to its last result beat, about
1,281 + 8,192 + 72 + 256 = 9,801 cycles with N = 2. The edges of ``busy``
are given in section 4.5.

4.4 Throughput
--------------

A round of eight tiles takes 8 x 1,283 west beats, each tile data packet
with its two-beat tile configuration packet, so the design refines
256 x 8 / (8 x 1,283) = 199.5 pixels per 1,000 cycles, bound by the input.
A tile is busy for 9,801 cycles of the 10,264 between its packets. With six
tiles the tile binds instead. If a packet's last payload beat crosses the
west port at edge A, the tile's last result beat leaves the east port at
edge E = A + 4,096 N + 327. The two beats of the held tile configuration
are already transferred, so the next data header is transferred at E + 3
and the next packet's last payload beat crosses at A + 4,096 N + 1,610.
That is 9,802 cycles for N = 2, and 256 x 6 / 9,802 = 156.7 pixels per
1,000 cycles.

4.5 Tile control
----------------

The tile registers ``load_valid``, ``load_kind`` and ``load_data`` once,
and a data beat sampled at edge X is written to its SRAMs at edge X + 1.
The tile counts data beats itself and starts the computation after the
1,280th. A data beat that arrives while the tile computes or reads out is
dropped, since the top never sends one. Configuration beats are taken
whenever they arrive. In revision A the tile stores ITER and the four group
weights of a global beat, and the sixteen terms of a tile configuration
beat. MODE bits 31:2 and words 2 to 7 are not stored.

``busy`` is a register. It is set at the edge that samples the first data
beat into the load register, because it also decodes ``load_valid`` and
``load_kind`` at the port. It is cleared at the edge after the last result
beat, the same edge at which ``res_valid`` falls.

The tile's own register of ``rst_n`` is the second distribution stage, and
every control register takes its reset value synchronously from it. The
reset returns the tile to idle with ITER = 2, every group weight 1 and every
projection term 0. Pipeline data registers have no reset, because every
access and write they feed is qualified by a reset control bit.

5 Top
=====

The top carries every west beat through a fixed chain of registers to the
tiles, and every result beat through two registers to the east port. It
holds no memory. The stream is stopped only at a packet header that must
wait, so once a packet is accepted its payload reaches the tiles at one
beat a cycle. The units of ``iskar_pme`` are listed below.

======================  ==================================================
Unit                    Function
======================  ==================================================
``iskar_top_skid``      Registered skid buffer at the west pins
``iskar_top_decoder``   Header decode, framing, wait conditions and the
                        dispatch register
``iskar_top_busy``      Tile busy return and dispatch claims
``iskar_top_load_bus``  Load-bus west register and spine registers
``iskar_top_merge``     Tile result registers and the east port register
``iskar_top_reset``     Reset synchroniser and distribution registers
======================  ==================================================

The tiles are the instances ``u_tile_0`` to ``u_tile_5``, with
``u_tile_6`` and ``u_tile_7`` inside generate blocks that exist only when
``NUM_TILES`` reaches them. Tile t lies in row t / C and
column t mod C, with C = (``NUM_TILES`` + 1) / 2 columns, and uses pin
channel (t mod C) / 2. With six tiles, channel 0 serves tiles 0, 1, 3
and 4 and channel 1 serves tiles 2 and 5.

5.1 Register stages
-------------------

A west beat transferred at edge A passes the registers below and is
sampled by the tile's load register at edge A + 4 (L_in in interface
section 6). Each stage drives only wire and buffers to the next, so the
700 um from the west strip to column 3 is covered in two segments.

======================  =====  ======================================  =========
Register                Edge   Placement                               Copies
======================  =====  ======================================  =========
Skid output register    A      West strip, at the stream pins          1
Dispatch register       A + 1  West strip                              1
Load-bus west register  A + 2  West strip, at the spine entry          1
Spine register          A + 3  Spine, at each pin channel              1 per pin
                                                                       channel
Tile load register      A + 4  Tile, behind its west pins              1 per tile
======================  =====  ======================================  =========

From the dispatch register on, every stage carries one valid bit for each
tile and the two-bit kind. The spine register keeps the valid bits of its
own tiles only.

A tile's ``res_*`` outputs are taken by a result register of that tile
alone, at its pin channel, and then by the east port register, which
takes the OR of the six result registers. A result beat valid at the tile
port just before edge R is therefore transferred at the east port at edge
R + 2 (L_out). Up to RTL freeze one register of each pin channel took the
OR of the channel's tiles; it stood up to 235 um from the farthest of
their pins and was pulled toward the east port, and the tiles' results
missed setup there (design review R21). The tile result registers keep
the east port's behaviour cycle for cycle (section 10). The floorplan
places each tile's result registers, fixed, in the half of the pin
channel next to that tile's result pins. The OR is taken first over the
tiles of each pin channel, on nets that synthesis keeps, so that one wire
a bit leaves each channel for the east port. The tile index is added to
each tile's result before the OR, as ``res_valid`` ANDed with the constant index. The merge needs no
arbitration, because the result windows of two tiles never overlap
(interface section 6), and an assertion checks that no two ``res_valid``
are high together.

Each tile's ``busy`` returns through a register at its pin channel, a
second register placed freely between the channel and the west strip, and
a third register in the west strip, so the decoder sees it three cycles
late. The middle register splits a wire of up to 900 um, so that the west
register stands next to the decoder that it feeds through several gate
levels (design review R16).
The east port's idle state returns to the west strip in the same way,
through one register at the east port and one in the west strip.

5.2 Decoder
-----------

The decoder looks at the beat in the skid output register. In its header
state it decodes TYPE, TILE and MASK and either accepts the header or
leaves it in place, which stops the stream. The conditions for accepting
a header are listed below. A tile counts as busy when its returned
``busy`` is high or when it holds a claim.

=======================  ===================================================
Header                   Accepted when
=======================  ===================================================
Global configuration     No tile is busy and the east port is idle
Tile configuration       No tile whose MASK bit is set is busy
Tile data, TILE below    Tile TILE is not busy
``NUM_TILES``
Any other                At once
=======================  ===================================================

An accepted known header loads the payload length (1 or 1,280), the kind
and the target tiles, and the payload beats that follow are passed to the
dispatch register with no further condition. MASK bits at or above
``NUM_TILES`` are not decoded. Any other header starts a discard, which
consumes beats up to and including the first with ``s_axis_tlast`` high,
and ends at once when the header itself carries ``s_axis_tlast``.

A claim is set for tile t when a data header for it is accepted, and is
cleared once the returned ``busy`` of tile t is high. It covers the cycles
in which the first beats are still on the load bus and the tile's
``busy`` has not yet come back. With 1,280 payload beats a packet is
longer than the return path, so the claim is never the deciding term in
normal operation. It keeps the wait conditions correct without relying on
that margin. The east idle condition does decide every held global
configuration header, by one cycle. A tile's ``busy`` falls at the edge X
after its last result at the tile port and reaches the decoder after
X + 3. That beat leaves the east port at X + 2, and the east idle state,
set at X + 3, reaches the decoder after X + 4 (interface section 4.2).

While a header waits, the skid output register holds it and the skid
register holds the next beat, and ``s_axis_tready`` is low. No more than
two beats of a waiting packet are therefore transferred before the stream
stops (interface section 4.2). Only the first payload beat of a packet can
pass through the skid register, so the last payload beat of a tile data
packet always meets the timing of section 5.1.

5.3 Reset
---------

``rst_n`` passes the two-flop synchroniser (``iskar_reset_sync``) and two
distribution stages, whose registers are listed below. Every copy is a
register of its own, kept through synthesis, so that each tile and each
region of the top is driven from a nearby flop.

=========================  ==================  ===================================
Register                   Copies              Drives
=========================  ==================  ===================================
Synchroniser, stages 1, 2  1                   The distribution stages
First stage, tile copy     1 per tile          The tile's ``rst_n`` port
First stage, top copy      1 west, 1 per pin   The second stage
                           channel, 1 east
Second stage               1 west, 1 per pin   The top's own registers in that
                           channel, 1 east     region, as a synchronous reset
=========================  ==================  ===================================

The tile registers its ``rst_n`` once more, so every flip-flop of the
design takes its reset value at the same edge (interface section 8).
``s_axis_tready`` is ANDed with the west second stage and
``m_axis_tvalid`` with the east second stage, so neither port transfers a
beat in the cycle before the registers behind it are cleared.

The east data register is an exception. It is cleared by the east first
stage, one edge ahead of the other registers, so that ``m_axis_tdata`` is
already zero in the cycle in which ``m_axis_tvalid`` is masked. When the
reset ends it loads the cleared tile result registers, so it leaves reset
with the others.

5.4 Clock gates
---------------

The wide register groups are clocked through ``iskar_clock_gate``
instances, listed below. Each gate's test enable is ``scan_en``, and its
enable is ORed with the reset of its region, so the group is clocked
during reset.

========================  =====  ==============================================
Group                     Bits   Enable
========================  =====  ==============================================
Skid output register      257    Output free
Skid register             257    Output held while the port is ready
Dispatch data             256    Payload beat accepted
Load-bus west data        256    Any dispatch valid
Spine data and kind       258    Any west valid of the pin channel's tiles,
                                 one gate per pin channel
========================  =====  ==============================================

The data registers of the load path have no reset value. Their contents
matter only under a valid bit, and being clocked in reset they hold
whatever was on the west pins at that time.

5.5 Size
--------

The top's own logic, synthesized with the tiles as black boxes, RVT cells
at SS and no scan insertion, is summarized below. The figures exclude the
buffering of the load bus and the reset and clock nets, which placement
adds.

===========================  ==========
Item                         Count
===========================  ==========
Flip-flops                   1,769
Clock gates                  6
Cells in total               3,018
===========================  ==========

Of the flip-flops, 1,542 hold beats on their way to the tiles (the two
skid registers of 257 bits with ``s_axis_tlast``, the dispatch and west
data registers of 256 bits, and two spine copies of 258 bits with the
kind). The rest are valid bits, the decoder, the busy state, the merge
(131 bits) and 18 reset registers. These counts are those of the
frozen RTL; with the tile result registers (section 10) the merge holds
six registers of up to 44 bits, and the flow's synthesis, with its own
settings, gives 4,589 cells and 1,919 flip-flops (run R46).

6 Timing budgets
================

Both levels are timed in two modes on the one clock ``clk``, at SS
(0.63 V, 100 C) with maximum RC and at FF with minimum RC. The
constraints are in ``constraints/``, one file per level and mode. Every
port budget counts from the mean clock arrival at the registers of
its own level, and the port registers of the top and of the tiles are
clocked within 30 ps of one latency, so a budget at one level and the
matching path at the other add up to the period.

6.1 Modes and variation
-----------------------

The modes differ in the period and in the value at which ``scan_en`` is
held, as listed below. ``scan_en`` itself is not timed, because it changes
only between shift and capture, at the tester's pace, and capture is timed
as the functional mode.

=========  ======  ===========  ==================================================
Mode       Period  ``scan_en``  Timed
=========  ======  ===========  ==================================================
func       888 ps  0            Every functional path and the reset synchroniser
shift      5.0 ns  1            Every scan chain, with every clock gate open
=========  ======  ===========  ==================================================

Both modes apply the settings below.

=================================  =======================================
Setting                            Value
=================================  =======================================
Clock uncertainty                  27 ps setup, 8 ps hold
Derate, cells and nets             0.95 early, 1.05 late
Derate, SRAM macros                0.90 early, 1.10 late
Input driver                       ``BUFx4_ASAP7_75t_R``, on ``clk`` too
Output load                        4 fF
=================================  =======================================

The SRAM macros have a typical timing view only, so they carry twice the
derate of the standard cells, and every figure that rests on them is an
estimate. The tile's timing views are written with ``clk`` undriven,
because the view writer would otherwise add the driver's delay to every
arc.

6.2 Top-level ports
-------------------

The budgets of the top's ports are listed below. The stream budgets are
the specification's. The scan ports are not sampled in functional mode,
and there they keep a budget of 200 ps only so that no port is left
unconstrained. The figure for ``rst_n`` is a bound on its path, explained
below. The minimum delay of every other port is 0.

========================================  =====  ========  ========
Ports                                     Dir    func      shift
========================================  =====  ========  ========
``s_axis_tdata``, ``tvalid``, ``tlast``   in     400 ps    400 ps
``s_axis_tready``                         out    400 ps    400 ps
``m_axis_tdata``, ``m_axis_tvalid``       out    355 ps    355 ps
``scan_en``, ``scan_in``                  in     200 ps    2.0 ns
``scan_out``                              out    200 ps    2.0 ns
``rst_n``                                 in     300 ps    300 ps
========================================  =====  ========  ========

``rst_n`` is asynchronous at the pin and enters the first stage of the
two-flop synchroniser and nothing else. Its path to that stage is held to
300 ps by a maximum delay that ignores clock latency, which keeps the first
stage near the south pin so that an edge reaches it within the cycle in
which it arrives: the pin stands under the first pin channel, and both
stages are fixed in the spine above it (section 7). That cycle is the
one the minimum reset pulse of 8 cycles allows for. The hold check on the path is removed, because it has no
meaning for an edge with no phase relation to ``clk``. From the
synchroniser on, the reset is an ordinary synchronous signal and is timed
like data.

The input budgets count from the mean clock arrival at the top's own
registers, but flat timing of both levels counts them from the mean
over every register, most of them the tiles', and at FF the tiles'
registers may be clocked up to 30 ps ahead of the top's (section 8).
The closing ECO therefore repairs hold at FF on the paths from the
input ports against a minimum input delay 20 ps below the budget's, so
that with the flow's hold margin of 10 ps they hold 30 ps at the top
alone, wherever setup at SS keeps its own margin of 10 ps. On the
final database (run R57) every input path holds at least 25.6 ps at FF
at the top alone, and the main registers' inputs remain the top's worst
setup paths, at +9.4 ps at SS.

6.3 Tile ports
--------------

Each tile port is driven or sampled by a register on the top's side as well
as on the tile's, so its budget is the top's share of one register-to-register
path. The top's share is estimated below at SS, with RVT cells, from
single-cell timing at the loads shown and the flow's wire estimate of
32 ohm and 0.17 fF per um.

=============================================  ============  ============
Item                                           ``load_*``,   ``res_*``,
                                               ``rst_n``     ``busy``
=============================================  ============  ============
Top register, clock to output (1.5 fF)         76 ps
Repeater into the channel branch (27 fF)       88 ps         88 ps
Channel wire, 150 um from spine to tile pin    60 ps         60 ps
Top register setup                                           11 ps
Clock latency mismatch between levels          30 ps         30 ps
Late derate, 5%                                11 ps         11 ps
Total                                          265 ps        200 ps
Budget                                         400 ps        400 ps
=============================================  ============  ============

The 150 um of channel wire is the distance from the spine channel to the
far end of the pin strip of a 232 um tall tile. Neither ``busy`` nor
``res_*`` passes a gate on its way to its register; up to RTL freeze
``res_*`` passed the four-input OR of its pin channel (67 ps, 267 ps in
all, section 10). The remaining 461 ps of
each period (888 - 27 - 400) is the tile's, from its pin to its first
register or from its last register to its pin, which no logic but buffers
uses.

The scan ports run from the top's south pins straight to the tile's pins,
with no register between. Their budget is the top's port budget plus about
600 um of repeated wire on M6 and M7 (220 ps) and the 30 ps mismatch,
rounded up. The budgets of every tile port are listed below. The minimum
delay of every port is 0.

=============================  =====  ========  ========
Ports                          Dir    func      shift
=============================  =====  ========  ========
``load_*``, ``rst_n``          in     400 ps    400 ps
``res_*``, ``busy``            out    400 ps    400 ps
``scan_en``, ``scan_in``       in     550 ps    2.5 ns
``scan_out``                   out    550 ps    2.5 ns
=============================  =====  ========  ========

At the tile, ``rst_n`` comes from a register of the top's first
distribution stage, one for each tile, so it is timed as synchronous data
with the same budget as ``load_*``.

7 Floorplans
============

7.1 Tile
--------

The tile's core area follows from its contents, listed below (figures
from the plan's estimate until the first placement replaces them).

====================================  ==========
Item                                  Area (um2)
====================================  ==========
Nine 256x128 SRAMs (16.72 x 84.0 um)  12,640
Two 256x64 SRAMs (16.72 x 42.0 um)    1,405
Standard cells, scan flip-flops       4,500
Taps and end caps                     230
Total                                 18,775
====================================  ==========

At 52% the core needs 36,100 um2, which a core of 156 x 232 um gives
(1.49:1, long side north-south). The floorplan uses 156.06 x 232.20 um.
The synthesised cells of run R04 fill it to 52.1% with taps, and the
placement of run R05, with its repair buffers, to 53.4%. The SRAMs stand in two rows along the
north and south edges, five columns each. Every pin of a fakeram lies on
its west edge on M4, so the macros of a column pair are mirrored about the
vertical axis and their pin edges face one shared channel. A pin leaves its
macro on M4 and then runs north or south on M3 and M5 within the channel.
A pair brings 534 pins into its channel and the single column 267, so the
channels are about 28 um and 14 um wide. A 28 um channel offers about 780
M3 and 580 M5 tracks, of which the pins use about 40% after the power
straps.

View 0's four banks and ``ref`` form the north row, and view 1's four banks
with ``offset`` and ``hyp`` stacked form the south row, with the banks in
the middle columns. The north row stands in R0 or MY and the south row in
MX or R180, so that every macro's read data pins, which lie in the lower
half of the 256x128, face the logic strip. The strip between the rows is
about 63 um tall and holds the address generation, the tap registers, the
interpolator and the correlator. All tile pins lie on the west edge within
the strip's height.

7.2 Top
-------

The top places the tiles in two rows, tile t in row t / 3 and column
t mod 3, with row 0 to the north. Columns 0 and 1 face each other across
pin channel 0 (column 0 is mirrored, MY). Column 2 has no partner, so it
is mirrored too and sends its pins east, where the edge of the east strip
serves as pin channel 1. The spine runs west to east between the rows.
Every channel between tiles is at most 12 um: pin channel 0 is 11.99 um,
the spine 11.88 um and the gap between the backs of columns 1 and 2
2.97 um. A tile is
158.22 x 234.36 um, so the rows and the spine need 480.6 um of core
height.

The width follows from the outline target of about 2:1 rather than from
the contents. A west strip of 150 um holds the skid buffer, the decoder
and the load bus's first registers, the three columns and their channels
take 490 um, and the east strip takes the rest, about 320 um, which holds
the east port registers and is otherwise free. The core is 959.9 x 480.6 um
and the die 964.3 x 484.9 um (1.99:1). With six tiles in place of the
plan's eight, the east strip is wider than the plan's, and a narrower die
would miss the aspect target. The stream pins lie on the west edge and the
results on the east edge, both centred on the spine. ``clk``, ``rst_n``,
``scan_en`` and the scan pins lie on the south edge, each tile's scan bits
under its pin channel. ``clk`` enters at the gap between the backs of the
second and third tile columns. ``rst_n`` enters after the scan bits under
the first pin channel, whose rows carry its buffers, and the reset
synchroniser's two stages are placed and fixed in the spine above it,
with each tile's reset copy by the tile's ``rst_n`` pin, so that the
second stage lies within about 450 um of every tile copy and 650 um of
the east strip; from the west strip, where the pin stood before, the
farthest distribution registers lay 850 to 950 um away and missed setup
(design review R23). Each channel's spine registers of the load bus are
placed and fixed in the free slots nearest the mean of the tile pins that
they drive, at two register widths a slot, so that rows round them keep
room for buffers; left to global placement, the whole load bus lay in the
east strip, up to 550 um from its tiles (design review R24). The top
routes on M1 to M7. Channel rows are under
14 um, so their taps are placed by script.

Every row is filled, and the taps are kept. The strips' rows are nearly
empty, and the kit's plain fillers are one and two sites wide, so the
final stage first places the kit's widest spacer, DECAPx10 (22 sites,
with no Liberty view), in every free stretch of a row at least 1.08 um
from each cell, and fills the rest with plain fillers. On run R58 that
gave 675,403 spacers and 525,058 fillers, 1,237,914 instances in all,
where plain fillers alone had given 7,990,521 (run R57), a layout on
which the sign-off command's lvs and macros checks ran out of memory
(design review R31).

8 Clock, reset, scan and power
==============================

The design has one clock, ``clk``, from the south edge. In functional mode
it runs at 888 ps and in shift mode at 5.0 ns, with ``scan_en`` held by
case analysis in each mode. Every register of the top, the port registers
at both edges included, is to be clocked at one latency, matched within
30 ps to the tiles' register latency. In the tile, the SRAM clock pins are
to be clocked at least 45 ps ahead, at FF, of the registers that drive
them, because the SRAMs need 50 ps of hold at every corner.

The tile's register tree is made by the tree builder, clock gates
included, with the SRAMs' clock pins taken off. The SRAMs then get a
branch of their own from the clock port, with one buffer for each row of
SRAMs in the strip beside that row and one buffer beside each SRAM's
clock pin. Delay buffers are added ahead of the register tree while an
SRAM leads its launching registers by less than its required lead, and
ahead of the SRAM branch while every SRAM would keep its lead with one
buffer less. The SRAMs require 55 ps at FF, the 45 ps above and 10 ps
for the routed wires.

The top's registers lie in the strips, the spine and the pin channels,
around tiles that take most of the die, so the tree builder's branch
points fell on the tiles and the legalizer moved its buffers up to
160 um (run R16). The top's tree is therefore built by location. The
registers of each clock net are grouped on a 40 um grid with at most
24 to a leaf buffer, and the leaf buffers are joined upward in groups
of at most six, split along the longer side of their spread. Every
buffer stands next to what it drives, moved out of the tiles' keep-out
where it falls on one, with a repeater every 120 um of wire. Each clock
gate moves to the top of its own tree, and the gates join the tree of
the ungated registers. Delay buffers, SLVT like the tree so that its
latency grows from FF to SS about as the tiles' own does, then go
ahead of the highest branch whose registers are all early, until every
leaf lies within 20 ps of the latest at FF. On the routed wires the
register tree is trimmed again, in the ECO stage and in the closing
ECO's first round, by delay buffers put in ahead of early branches and
taken out of late ones, wherever a branch's registers lie more than
15 ps from the mean at FF and SS together (more than half a buffer's
delay in the ECO stage). On the closing ECO's last extraction (run
R57) the top's registers lie from 28.8 ps before to 30.9 ps after their mean at FF and
from 40.3 ps before to 52.4 ps after it at SS, the extremes being tile
result registers, which are fixed by their tiles' pins. The tiles' clock pins get a
branch as in the tile, whose lead over the top's registers is to be the
tile's own mean register latency (229.9 ps at FF and 358.7 ps at SS in
the tile's final report). The branch is built long, and delay buffers
ahead of each tile's clock pin are trimmed on the routed wires at FF and
SS together, in the ECO stage and again on each extraction of the
closing ECO. On the final database (run R57) every tile's registers are
clocked within 12.4 ps of the top's mean register latency at FF (541.0
ps) and within 8.3 ps at SS (814.5 ps).

The table below lists the tile's SRAM clock leads at FF, on the wires of
the global route (run R09). On the extracted wires of the detailed route
(run R10) the north row keeps 76 to 84 ps, but the south row, ``u_hyp``
and ``u_offset`` lead by 26 to 35 ps only, which is an open item.

=======================  ==========  ==========  ==========
SRAMs                    Clock       Registers   Lead
=======================  ==========  ==========  ==========
``u_bank_v0_*``          135-152 ps  227 ps      75-92 ps
``u_bank_v1_*``          136-164 ps  227 ps      62-90 ps
``u_hyp``, ``u_offset``  152-156 ps  229-230 ps  73-78 ps
``u_ref``                173 ps      228 ps      55 ps
=======================  ==========  ==========  ==========

The reset structure is given in interface section 8 and section 5.3.
Every flip-flop is a scan flip-flop: the flow swaps each D flip-flop for
its scan twin (SDFH) after synthesis. A tile is to have four chains and
the top two of its own, 26 scan inputs and outputs for six tiles, with
stage 1 of the reset synchroniser directly ahead of stage 2 in its chain.
Clock gates are ``iskar_clock_gate`` instances with their test enable on
``scan_en``, so every clock runs in shift mode.

The tile grid uses M1 and M2 rails and M5 straps, crosses the SRAMs' M4
supply pins with M5, and brings its supply pins out on M5. The top adds M6
to M9. Each 256x128 SRAM counts 6 mW and each 256x64 3.5 mW. The IR-drop
budget of 3% per rail is shared out as 0.6% in the tile and 2.4% in the
top.

The top's straps are listed below, one VDD and one VSS strap each pitch.
The package's bumps stand on a lattice of 43.2 um, VDD and VSS in turn
along each row and column, and each 16 um bump pad feeds the three M9
straps of its rail that lie under it. M6 to M9 have about 0.4 ohm a
square, so the top layers are dense. A tile draws its current where the
top's M6 straps cross its M5 supply pins, and the M5 segments between
crossings drop the most, which sets the M6 pitch. M6 is narrow because it
is the only layer that runs east over the tiles.

=====  ===========  ===========  ===========
Layer  Width (um)   Pitch (um)   Direction
=====  ===========  ===========  ===========
M5     0.120        5.40         vertical, strips and channels only
M6     0.160        2.70         horizontal
M7     0.544        5.40         vertical
M8     1.920        5.40         horizontal
M9     1.920        5.40         vertical
=====  ===========  ===========  ===========

The M5 straps of the channels run to 0.54 um north and south of the
tiles, inside their 1.08 um placement halo, so that the rails of the
spine channel's first and last rows are strapped over the tiles' span
(design review R26). On the layout of run R58 the sign-off command's ir
check passes with a static drop of 1.78% on VDD and 1.77% on VSS at the
top, fed at the bumps, with the six tiles' power (709 mW in all; the
top's whole runs R59 and R60s), and 0.439% in the tile (its whole run
R58t), 2.22% in sum.

9 Size and the sizing parameter
===============================

``NUM_TILES`` was set from the cell counts of the first synthesis of each
level, listed below (runs R01 and R03 of the run table), and the
estimate of a placed tile. A placed tile adds repair buffers at
placement, hold buffers and the clock tree to its synthesised cells;
placement R02 counted 40,223 cells without taps, and the clock tree and
hold repair are estimated at about 2,000 more.

======================================  ==============
Item                                    Cells
======================================  ==============
Tile, first synthesis (R01)             36,614
Tile, first placement (R02)             40,223
Tile, placed estimate                   about 42,000
Top's own, first synthesis (R03)        4,175
Top's own, placed estimate              about 5,000
======================================  ==============

The placed totals for the allowed tile counts follow.

============  ==============  =================  ================================
NUM_TILES     Placed cells    From 220,000       Throughput (pixels / 1,000 cycles)
============  ==============  =================  ================================
6             about 257,000   +37,000            156.7
7             about 299,000   +79,000            about 183
8             about 341,000   +121,000           199.5, input-bound
============  ==============  =================  ================================

Six tiles come nearest the planned 220,000 cells, so ``NUM_TILES`` is 6.
The tile is larger than the plan's 26,000 cells because its arithmetic is
built from carry-save trees with fast final adders, and because its
selects and fractions are registered in copies of bounded fan-out to meet
888 ps. No logic was added or removed to reach a size. With six tiles the
design is bound by the tile rather than the input, and the workload run
measures 156.7 pixels per 1,000 cycles, against the specification's goal
of at least 155.

10 RTL freeze
=============

The RTL of revision A is frozen at commit 8ff739b, whose last change is
the busy return's third register stage (section 5.1, design review
R16). A later change to it needs a reason from a report, a review or a
failing test, and names that reason.

Changes after freeze:

- Tile result registers in place of the pin-channel merge registers
  (section 5.1). Reason: the paths from the tiles' results to channel 0's
  merge register missed setup at SS by 75.2 ps (run R39), 51.8 ps (run
  R43) and, in flat timing, 39.6 ps (run R44f), while placement regions
  that held the channel registers by the pins failed (design review
  R21). The east port is unchanged cycle for cycle: ``make merge-equiv``
  proves by k-induction that the new merge and the frozen one give the
  same ``m_axis_*`` and ``east_idle`` from the third edge on, from any
  state, and its self-test sees the proof fail on a merge with a
  misrouted reset.
- The OR of the tile result registers taken by pin channel first, on kept
  nets (section 5.1). Reason: synthesis regrouped the six-input OR, so
  that every tile's register drove its own wire through the spine; run
  R48 placed 4,942 repair buffers, read -439.3 ps after the placement
  repair stage and overflowed the spine and the M6 tracks beside it in
  global routing. ``make merge-equiv`` proves the east port unchanged.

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
Throughput                      about 200 pixels per 1,000 cycles with 8 tiles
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

The stage table is written with the RTL.

4.2 ``hyp`` port slots
----------------------

Neighbour reads take the eight odd cycles of a frame. The pixel's own read
(view weights and the field it keeps) and the winner write take two even
cycles. The load writes ``hyp`` before the computation starts, and the
readout reads it after the last winner write, so neither meets a slot.

4.3 Schedule
------------

The tile starts its computation a fixed number of cycles after it samples
its last data beat, and starts its readout so that ``res_valid`` is high for
pixel k just before edge B + 4,096 N + 66 + k (interface section 6). A tile
is busy from its first payload beat to its last result beat, about 1,281 +
8,192 + 72 + 256 = 9,801 cycles with N = 2.

4.4 Throughput
--------------

A round of eight tiles takes 8 x 1,283 west beats, each tile data packet
with its two-beat tile configuration packet, so the design refines
256 x 8 / (8 x 1,283) = 199.5 pixels per 1,000 cycles, bound by the input.
A tile is busy for 9,801 cycles of the 10,264 between its packets. With six
tiles the tile binds instead, at 256 x 6 / 9,803 = 156.7 pixels per 1,000
cycles.

.. ----------------------------------------------------------------
.. interface.rst    Ports, packets and observable behaviour
.. ----------------------------------------------------------------

====================
Iskar-PME interface
====================

1 Overview
==========

Iskar-PME has one clock (``clk``) and one reset (``rst_n``). The NPU drives
a 256-bit AXI4-Stream into the west edge, and the design drives a 64-bit
valid-only stream out of the east edge. Time is counted in rising edges of
``clk``. A beat is *transferred* at edge A when ``s_axis_tvalid`` and
``s_axis_tready`` are both high just before edge A. An east beat is
transferred at edge E when ``m_axis_tvalid`` is high just before edge E.

The top (``iskar_pme``) contains ``NUM_TILES`` copies of the tile partition
(``iskar_tile``), instances ``u_tile_0`` to ``u_tile_<NUM_TILES-1>``.
``NUM_TILES`` is 6 in this release (section 9 of the specification gives
the cell counts that set it).

2 Top-level ports
=================

The ports of ``iskar_pme`` are listed below. S is the scan width,
4 x ``NUM_TILES`` + 2 (26 for six tiles).

=======================  =====  ======  ====  ==========================================
Port                     Dir    Width   Edge  Description
=======================  =====  ======  ====  ==========================================
``clk``                  in     1       S     Core clock, 1.125 GHz; 200 MHz in shift
``rst_n``                in     1       S     Reset, active low, asynchronous at the pin
``scan_en``              in     1       S     Scan shift enable; also opens every clock gate
``scan_in``              in     S       S     Scan chain inputs
``scan_out``             out    S       S     Scan chain outputs
``s_axis_tdata``         in     256     W     West stream data
``s_axis_tvalid``        in     1       W     West stream valid
``s_axis_tlast``         in     1       W     West stream last beat of a packet
``s_axis_tready``        out    1       W     West stream ready
``m_axis_tdata``         out    64      E     East stream data, one pixel a beat
``m_axis_tvalid``        out    1       E     East stream valid (no ready)
=======================  =====  ======  ====  ==========================================

``scan_in`` and ``scan_out`` bits 4t to 4t+3 belong to tile t, and bits
4 x ``NUM_TILES`` and 4 x ``NUM_TILES`` + 1 to the top's own chains.
In functional mode ``scan_en`` is held low and ``scan_in`` is ignored.

3 Tile ports
============

The ports of ``iskar_tile`` are listed below. All lie on the tile's west
edge. Every input is sampled by a register inside the tile and every output
is driven by a register, so no tile port path reaches an SRAM pin.

=================  =====  =====  ===============================================
Port               Dir    Width  Description
=================  =====  =====  ===============================================
``clk``            in     1      Core clock
``rst_n``          in     1      Synchronous reset from the top, active low
``scan_en``        in     1      Scan shift enable
``scan_in``        in     4      Scan chain inputs
``scan_out``       out    4      Scan chain outputs
``load_valid``     in     1      A load beat is present for this tile
``load_kind``      in     2      0 tile data, 1 global configuration, 2 tile configuration
``load_data``      in     256    The beat, every bit as received at the west edge
``res_valid``      out    1      A result beat is present
``res_depth``      out    16     Refined inverse depth
``res_conf``       out    16     Confidence
``res_pixel``      out    8      Pixel index, raster order
``busy``           out    1      The tile is loading, computing or reading out
=================  =====  =====  ===============================================

``res_depth``, ``res_conf`` and ``res_pixel`` are zero whenever
``res_valid`` is low. Kind 3 is never sent; a tile ignores it.

4 West stream packets
=====================

4.1 Header
----------

Every packet starts with a header beat. Its fields are listed below. Bits
not listed are ignored.

============  ==========  ==================================================
Bits          Field       Meaning
============  ==========  ==================================================
3:0           TYPE        1 global configuration, 2 tile configuration,
                          3 tile data; every other value is unknown
11:8          TILE        Tile index of a tile data packet (0 to 15)
23:16         MASK        Tile mask of a tile configuration packet, bit t
                          for tile t
============  ==========  ==================================================

4.2 Packet types
----------------

The length and outcome of each packet type are given below. Known types are
framed by their length alone: ``s_axis_tlast`` is ignored on every beat of a
known type, so an early ``s_axis_tlast`` has no effect and the beats after
it are taken as payload, and a missing ``s_axis_tlast`` on the last beat
has no effect either. The beat after the last payload beat is always taken
as a header.

===========================  ==============  ================================================
Packet                       Payload beats   Outcome
===========================  ==============  ================================================
Global configuration         1               Sent to every tile, once no tile is busy and the
                                             last result beat has left the east port
Tile configuration           1               Sent to each tile whose MASK bit is set and
                                             whose index is below ``NUM_TILES``, once all
                                             of them are idle; MASK bits at or above
                                             ``NUM_TILES`` are ignored, and a mask with no
                                             valid bit consumes the packet without effect
Tile data, TILE below        1,280           Sent to tile TILE once it is idle
``NUM_TILES``
Tile data, TILE at or above  up to tlast     Consumed up to and including the first beat with
``NUM_TILES``                                ``s_axis_tlast`` high (the header itself if its
                                             ``s_axis_tlast`` is high), and ignored
Unknown TYPE                 up to tlast     As above
===========================  ==============  ================================================

While a header waits for its condition, the stream is held. A held tile
data or tile configuration header is taken at edge E + 2, where E is the
edge at which the east port transfers the last result beat of its tile (of
the last of its masked tiles); a held global configuration header is taken
at edge E + 3. The next beat can be transferred one edge later. At most two
beats of the held packet, the header included, are transferred at the port
before ``s_axis_tready`` falls. Packets are processed strictly in order, so
a packet for an idle tile never passes a held header.

4.3 Global configuration payload
--------------------------------

The payload beat holds eight 32-bit words, word w at bits 32w+31:32w.

======  ========  ==========================================  ===========
Word    Bits      Field                                       Reset value
======  ========  ==========================================  ===========
0       1:0       ITER, iteration count; 0 runs one           2
                  iteration
0       2         ROUND, reserved in revision A; in revision  0
                  B, 1 rounds interpolated channels half to
                  even
0       31:3      Reserved, carried to the tiles              --
1       7:0       Group weight w0 (unsigned)                  1
1       15:8      Group weight w1                             1
1       23:16     Group weight w2                             1
1       31:24     Group weight w3                             1
2 to 7  31:0      Reserved, carried to the tiles              --
======  ========  ==========================================  ===========

The number of iterations N a tile runs is ITER, or 1 where ITER is 0.

4.4 Tile configuration payload
------------------------------

The payload beat holds sixteen signed 16-bit projection terms, term n at bits
16n+15:16n, view 0 in terms 0 to 7 and view 1 in terms 8 to 15. Every term
resets to 0. The fraction bits of each term are given in the table.

======  ===========  =============  ==========================================
Term    Name         Fraction bits  Meaning
======  ===========  =============  ==========================================
8v+0    ``u0``       4              u at pixel (0, 0) and q = 0, in pixels
8v+1    ``ux``       10             change of u per pixel step in x
8v+2    ``uy``       10             change of u per pixel step in y
8v+3    ``uq``       20             change of u per unit of q
8v+4    ``v0``       4              as ``u0``, for v
8v+5    ``vx``       10             as ``ux``, for v
8v+6    ``vy``       10             as ``uy``, for v
8v+7    ``vq``       20             as ``uq``, for v
======  ===========  =============  ==========================================

4.5 Tile data payload
---------------------

Payload beat b goes to the memories as listed below. Every beat writes two
different SRAMs, or three, so the stream never waits on a write.

=============  =================================================================
Beat b         Contents
=============  =================================================================
0 to 511       View 0 window, row wy = b / 16, columns wx = 2(b mod 16) in
               bits 127:0 and wx + 1 in bits 255:128
512 to 1,023   View 1 window, likewise with b - 512
1,024 to       Pixel p = b - 1,024: reference word in bits 127:0, offset word in
1,279          bits 191:128, hypothesis word in bits 255:192
=============  =================================================================

A window word and a reference word hold 16 signed 8-bit channels, channel c
at bits 8c+7:8c. The offset word holds eight candidates, candidate k with dx
(signed 4-bit) at bits 8k+3:8k and dy (signed 4-bit) at bits 8k+7:8k+4. The
hypothesis word is laid out as follows.

=======  ==========  ==================================================
Bits     Field       Meaning
=======  ==========  ==================================================
15:0     DEPTH0      Inverse depth, field 0 (unsigned)
31:16    DEPTH1      Inverse depth, field 1 (unsigned)
47:32    CONF        Confidence (unsigned); loaded, then overwritten
55:48    VW0         View 0 weight (unsigned)
63:56    VW1         View 1 weight (unsigned)
=======  ==========  ==================================================

5 East stream
=============

Each east beat carries one pixel, in the fields below; all other bits are 0.
``m_axis_tdata`` is 0 whenever ``m_axis_tvalid`` is low.

=======  ==========  ==================================================
Bits     Field       Meaning
=======  ==========  ==================================================
15:0     DEPTH       Refined inverse depth
31:16    CONF        Confidence
39:32    PIXEL       Pixel index p = 16y + x
42:40    TILE        Tile index
=======  ==========  ==================================================

6 Result schedule
=================

If the last payload beat of a tile data packet is transferred at edge A,
its 256 result beats are transferred at edges A + D + k for pixel k = 0 to
255, with

    D = 4,096 x N + P,  P = 72,

where N is the iteration count in force for that packet. The schedule
holds whatever else the stream carries. Inside the design the 72 cycles
split as follows.

===================================================  ======
Segment                                              Cycles
===================================================  ======
West port to the tile's load register (L_in)         4
Tile: last load beat sampled to first ``res_valid``  66
Tile ``res_*`` to the east port (L_out)              2
===================================================  ======

At tile level: if the tile samples its last data beat (``load_valid`` high,
kind 0) at edge B, ``res_valid`` is high for pixel k just before edge
B + 4,096 x N + 66 + k, and the top transfers that beat at the east port at
edge B + 4,096 x N + 68 + k.

Every tile data packet is at least 1,281 beats long and every tile runs the
same N, so the result windows of two tiles never overlap. The merge is an OR
of the tiles' ``res_*`` buses and needs no arbitration.

7 Shared resources and ordering
===============================

The cases in which two requests meet on one address or resource are listed
below with their outcome.

============================================  ===========================================
Case                                          Outcome
============================================  ===========================================
``hyp`` neighbour read and a winner write     Fixed slots: neighbour reads take the odd
in one cycle                                  cycles of a pixel's 16-cycle frame, the
                                              pixel's own read and the winner write two
                                              even cycles, so they never meet
Neighbour read of a field in iteration i      Reads field i mod 2, which iteration i
                                              never writes; the winner goes to field
                                              (i + 1) mod 2
Neighbour read in iteration i + 1 of a pixel  Sees the iteration-i winner: every write
written in iteration i                        lands at least 1,880 cycles before the
                                              first read of it in the next iteration
Global configuration while a tile is busy     The header waits until no tile is busy and
or a result is still to leave                 the last result beat has left
Tile configuration for a busy tile            The header waits until every masked tile is
                                              idle
Tile data packet for a busy tile              The header waits until that tile is idle;
                                              later packets wait behind it
Results of two tiles                          Never overlap (section 6)
Two accesses to one SRAM in one cycle         Never made; an assertion checks it
============================================  ===========================================

A tile is idle from the end of reset, and again from the cycle after its
last result beat leaves its ``res_*`` port. It is busy from the cycle after
it samples its first data beat.

8 Reset
=======

``rst_n`` is synchronised in the top by two flip-flops and distributed by
two more register stages, so every flip-flop of the design, top and tiles
alike, enters and leaves reset on the same edge. If ``rst_n`` is low at edge
e, every flip-flop takes its reset value at edge e + 4; if ``rst_n`` rises
before edge r, the first edge at which the logic runs is r + 4. Internally
the reset is synchronous, and every clock gate is open during reset.

==============================  ===============================================
Item                            After reset
==============================  ===============================================
``s_axis_tready``               Low while the logic is in reset; the first beat
                                can be transferred at edge r + 4
``m_axis_tvalid``, ``tdata``    Low while the logic is in reset and after it,
                                until a new result is due
Configuration                   Reset values of sections 4.3 and 4.4
Tiles                           Idle; loads, computations and readouts in
                                flight are abandoned
Decoder                         Expects a header
SRAM contents                   Kept, but unused until loaded again
==============================  ===============================================

The minimum ``rst_n`` pulse is 8 cycles (low at 8 consecutive rising edges).
It covers the two synchroniser stages, the two distribution stages and one
cycle for an asynchronous edge, with margin. There is no minimum high time
between pulses. ``scan_en`` must be low during a functional reset.

The source must abandon its open packet whenever ``rst_n`` is asserted, and
the first beat it sends after reset must be a header. A source that resumes
a packet after reset is not supported, because payload would be decoded as
a header.

No port accepts a transfer while the logic behind it is in reset.

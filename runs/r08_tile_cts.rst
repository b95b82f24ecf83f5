.. ----------------------------------------------------------------
.. r08_tile_cts.rst    Tile clock tree and the SRAM clock lead
.. ----------------------------------------------------------------

==========================================
R08 and R09, tile clock tree and SRAM lead
==========================================

The SRAMs need 50 ps of hold at every corner, so the specification has
their clock pins lead the registers that launch into them by at least
45 ps at FF. Each attempt below started from the placement of R06 and
was judged by the leads at FF and by hold before repair.

=====  ==================================================  ===================  ======================================
Try    SRAM clock                                          Leads at FF          Outcome
=====  ==================================================  ===================  ======================================
a      pins on the register tree net of the right latency  not met              hold -291 ps, 8,722 buffers, RSZ-0060
b      as a, with a buffer beside each pin                 -18 to +33 ps        stopped
c      stock tree, its balancing buffers above SRAMs cut   -21 to +89 ps        stopped, 574 setup misses
d      own branch, row buffers at the rows' centres        +72 to +94 ps        south row -30 to -59 ps at global route
e      own branch, row buffers in the logic strip          +58 to +82 ps        kept, +55 to +92 ps at global route
=====  ==================================================  ===================  ======================================

In try a, several SRAMs landed on one tree net, and the estimate put
457 ps of wire between a leaf buffer and a clock pin 150 um away. In
try c the stock builder balanced the SRAMs to the registers, and some of
its delay chains above the SRAMs also clock clock gates, so they could
not be cut. Delay ahead of the register root then missed the gated
registers.

In try d the south row's buffer stood over the SRAMs, where no layer
runs east-west, and the global route took its wires around them: 102 ps
in the row buffer and 163 ps in a leaf buffer behind it. Hold repair on
the global route then ran for 20 minutes without a result and was
stopped. Try e puts each row's buffer in the logic strip beside its row.

The stage now builds the register tree with the SRAM clock pins off,
then the branch of try e from the clock port. Delay buffers go ahead of
the register tree while an SRAM falls short and ahead of the branch
while every SRAM keeps its lead with a buffer to spare. Four went ahead
of the register tree. The leads are from
build/iskar_tile/reports/cts_macro_clocks.txt and
groute_macro_clocks.txt.

===========================  ===========  ===========
Figure                       R08 (tree)   R09 (route)
===========================  ===========  ===========
Setup WNS at SS              +16.8 ps     -2.1 ps
Hold WNS at FF               +8.8 ps      -28.5 ps
Hold buffers                 1,586        1,642
Clock buffers                555          555
Cells without taps           40,068       40,760
Utilization with taps        54.2%        54.7%
Least SRAM lead at FF        58.0 ps      55.0 ps
===========================  ===========  ===========

R09's figures are from the global route after its repair, with the
wires estimated again once the incremental route had ended, which left
the setup and hold misses above for the last repair on the routed
database. The first global route at a layer adjustment of 0.25 stopped
after 26 congestion iterations with GRT-0183 (heap underflow in the 3-D
maze route); at 0.15 it ended with no overflow after 13.

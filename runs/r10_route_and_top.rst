.. ----------------------------------------------------------------
.. r10_route_and_top.rst    Tile routing and top placement
.. ----------------------------------------------------------------

=================================================
R10 to R16, routing the tile and placing the top
=================================================

1 Tile routing, R10 and R11
===========================

The detailed route of R10 took 45 minutes on 8 threads and ended with
one violation, an M4 spacing marker at the pin edge of ``u_hyp`` on net
``offset_read_data[0]`` (build/iskar_tile/reports/route_drc.rpt).
Timing on the extracted wires, from build/iskar_tile/reports/route_timing.txt:

======================  =========  =========
Figure                  Setup, SS  Hold, FF
======================  =========  =========
WNS                     -7.7 ps    -1.6 ps
TNS                     -15.3 ps   -3.9 ps
======================  =========  =========

The ECO stage of R11 resized 7 cells for setup and added 66 hold
buffers, and then routed again only the 6 nets it had found changed.
The detailed route met wires that no longer reached their pins
(checkConnectivity on ``load_data[213]`` and ``_05945_``) and stopped
with a segmentation fault. Resized cells had not been counted as
changed. eco.tcl now counts them, and the stage was run again after the
tile's sign-off run (R17). It again found only 6 nets to route again,
and the first pass of its detailed route reported 1.4 million
violations, so it was stopped. Its cause has not been found. The tile's
final database is therefore written from R10's routed database without
the ECO, and the misses above stand.

2 Top placement, R12 to R15
===========================

R12 stopped in legalisation (DPL-0036): about 40 of the 3,676 buffers
that repair put on long wires over the tiles found no site within 90 x
130 um. The reach is now a whole tile, 160 x 240 um. R13 then stopped in
check_placement (DPL-0033) on 3,488 end caps in the 0.81 um row segments
left in the gap between tile backs. The floorplan now removes those
segments with their end caps.

R14 placed the top at -355.5 ps. Its worst paths were the scan inputs
into the tiles (``scan_in[10]`` to ``u_tile_2`` arrived at 1,172 ps over
600 um of unbuffered wire) and the load bus (a spine register driving
four tiles through 598 ps of wire). A false path on the scan ports in
functional mode was tried and taken out again, since check_setup then
found 26 unconstrained endpoints. R15 repairs setup at placement with
the clock still ideal and ends at -44.1 ps WNS and -252.7 ps TNS, worst
at ``u_tile_3/load_data[115]``, which is 4.97% of the period.

The top floorplan check (make check-floorplan-top) on R15 passes every
item but one: 401 cells stand inside the 1.08 um keep-out of the tiles
(``db/keepout``).

3 Top clock tree, R16
=====================

The stock tree builder gave the top's registers a latency of 1.15 to
2.9 ns at FF. It inserted 87 delay buffers in series to balance the
branches, and its sink clusters spanned the tiles, so one leaf buffer
took 1,830 ps. A delay buffer derate of 0 with clusters of at most 16
sinks and 60 um changed little (95 delay buffers, a leaf arrival of
1,709 ps). The run was stopped. The top's registers lie in narrow
strips and channels between the tiles, and the next attempt is a trunk
along the spine and the channels built by script, with the sinks
clustered channel by channel.

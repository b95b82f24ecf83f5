.. ----------------------------------------------------------------
.. r18_top_clock_tree.rst    Top clock tree and trial route
.. ----------------------------------------------------------------

=======================================
R18 to R20, top clock tree and routing
=======================================

1 Clock tree built by location, R18
===================================

The stock tree builder of R16 laid an H-tree over each clock net's
bounding box. At the top that box is mostly tiles, so its branch points
fell on them, and the legaliser moved the buffers up to 160 um away. In
a probe on the placed top of R15 its register latency ran from 0.9 to
2.9 ns at FF before legalisation and to 3.1 ns after, with 724 clock
buffers. The clock-tree stage of the top is now cts_top.tcl with the
procedures of clock_tree.tcl, which build the tree by location (see the
specification, section 8).

Three faults were found while the script was brought up on the same
placed top, each fixed before the figures below:

- The first balance read latencies with the clock still ideal, so its
  spread of 274 to 288 ps was meaningless; the tree was in fact 583 to
  1,022 ps. The script now propagates the clock before it measures.
- With each clock gate left where placement put it, the gate's
  unbuffered wire to its own tree added up to 214 ps, and the latest
  register sat at 901 ps at FF. Each gate now moves to the top of its
  tree, and the gates' wires get repeaters like the others (668 ps).
- Halving the sinks at each level made the tree 15 to 20 buffers deep.
  Splitting them into up to six runs a level took the latest leaf to
  587 ps, the earliest natural leaf being 287 ps.

The tree on the placed top of R15 (build/scratch_top, commit b7ec5df):

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
Registers                              1,754
Register latency at FF                 568 to 587 ps, mean 577 ps
Tree buffers                           171 leaves, 49 branches, 36 repeaters
Delay buffers                          418 (BUFx2, SLVT)
Tile clock pins at FF                  344 to 349 ps
Tile lead at FF (required 219.6 ps)    230 to 234 ps
Tile lead at SS (required 342.8 ps)    363 to 384 ps
=====================================  ===================================

At SS the top's registers run 20 to 41 ps later than the tiles' own,
slightly beyond the 30 ps of design review R7, since the tile branch
has more wire and fewer cells than the register tree. The first trial
used RVT delay buffers and gave 55 to 95 ps there.

2 Repair after the tree
=======================

=====================================  ============  ============
Figure                                 Without       With 150 um
                                       wire limit    wire limit
=====================================  ============  ============
Setup WNS, SS                          -225.7 ps     -225.5 ps
Setup TNS, SS                          -22,263 ps    -1,238 ps
Hold WNS, FF                           +7.4 ps       +8.5 ps
Cells without taps                     --            12,905
SLVT share                             --            17.9%
=====================================  ============  ============

Before the wire limit, nets of the load bus ran unbuffered from the
spine registers of pin channel 1, which placement had put in the east
strip, 270 um from their tiles (666 ps of wire to ``u_tile_5``). The
placement timed these paths with an ideal clock at both levels, which
hides the tiles' own 220 to 343 ps of clock latency, so it saw no cause
to keep the registers near their tiles.

With the limit, the worst endpoints are the enables of the skid
buffer's two clock gates (-229 and -184 ps). Both enables were formed
from ``s_axis_tvalid``, whose budget counts from the registers' mean
arrival, while each gate's clock pin runs 100 ps (FF) to 170 ps (SS)
ahead of its 257 registers. The RTL now forms them from registered
state (commit 0380eb1); this run used the RTL before that change. The
next misses are the skid buffer's data inputs (-54 ps), the merge
(-48.5 ps) and two tile inputs (-10 ps).

3 Global and detailed route, R19 and R20
========================================

The global route of the stage script (groute.tcl, adjustment 0.15) took
30 congestion iterations, about 35 minutes on 4 threads, to reach no
overflow; after 2 iterations 859 gcells overflowed, mostly by one track
in the spine and over the tiles beside the M6 straps. Its repair then
stopped with GRT-0228 (edge usage 65535, an underflow) at the first
incremental reroute, with setup at -662 ps on the global-route
parasitics, so the stage wrote no database.

To find the routing and sign-off problems of the top, the clock-tree
database was then routed by hand without repair: a global route with
an adjustment of 0.05 (279 gcells overflowed after 2 iterations against
859), which reached no overflow, followed by the detailed route of
droute.tcl. On the global-route parasitics setup was -253.8 ps (TNS
-31.6 ns) at SS and hold -91.0 ps (TNS -5.3 ns) at FF. This route is a
trial, not a result of the flow: it skips the repair on the global
route and the ECO stage, and its RTL is that of 169fec2.

The detailed route (R20) took about 85 minutes on 7 threads and left
one M2 spacing marker at the edge of ``u_tile_4`` (322.48, 213.52 um,
net ``net13131``). It was then filled, extracted and streamed with the
flow's finish.tcl, report.tcl and GDS step, with the routed database
standing in for the ECO stage's. The extracted timing, from the trial's
final reports:

==========================  ============  ============
Figure                      SS            FF
==========================  ============  ============
Setup WNS                   -179.1 ps     +137.2 ps
Setup TNS                   -33,836 ps    0
Hold WNS                    --            -83.0 ps
Hold TNS                    --            -8,120 ps
==========================  ============  ============

The hold misses at FF are those that the skipped repair on the global
route would have taken. The picture of the trial is
figures/top_trial_route.png (fill shown dark, tiles light). A whole
sign-off run on this trial, from a checkout of b7ec5df, was started and
had not ended when this record was written.

4 Tile ECO stage and SRAM lead, R21
===================================

The ECO stage's full reroute of R11 had one cause: extract_parasitics
rewrites every wire of the block (828,208 wire paths became 41,930, and
the router's 63,875 patches were dropped), so the router met thousands
of wires that no longer reached their pins. eco.tcl now keeps the wires
aside around each extraction, locks unchanged cells around the
legaliser, routes again only the nets that changed, stops when a net has
neither wires nor guides or when the route leaves more markers than the
route stage did, and skips routing when repair changes nothing. On a
scratch copy of R10's routed database it took 21:40 on 8 threads:

==========================  ===================  ============
Figure (extracted)          Route R10            After ECO
==========================  ===================  ============
Setup WNS / TNS at SS       -7.7 / -15.3 ps      +10.7 / 0.0 ps
Hold WNS / TNS at FF        -1.6 / -3.9 ps       +10.0 / 0.0 ps
Router markers              1                    1, the same
Hold buffers                1,642                1,708
==========================  ===================  ============

The remaining marker is a pin of ``u_offset`` against the obstruction of
``u_hyp`` beside it, which comes from the floorplan.

The south SRAM row lost its lead because legalisation in the global
route's repair moved its row buffer down one row, and the incremental
reroute put both vertical runs of its net on M3 (130 um, against 0.5 um
on the north row's net). groute.tcl now moves long guides below the
clock layers, on clock nets that feed no register or macro, to the clock
layer of the same direction. On a scratch copy with only the three nets
it changed routed again, the leads at FF were:

==========================  ==========  ==========
SRAMs                       Before      After
==========================  ==========  ==========
``u_bank_v0_*``, ``u_ref``  76-84 ps    unchanged
``u_bank_v1_ee``, ``_eo``   35 ps       56 ps
``u_bank_v1_oe``, ``_oo``   26-28 ps    47-49 ps
``u_hyp``, ``u_offset``     28-31 ps    53-54 ps
==========================  ==========  ==========

Every SRAM then meets the 45 ps of design review R6, and two are 6 to
8 ps short of the 55 ps the tree was built for. The tile has not yet
been rebuilt through these two stages in one chain, and setup at SS was
not measured on the moved guides.

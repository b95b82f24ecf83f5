.. ----------------------------------------------------------------
.. r50_route_eco_reset.rst    R49 routed and through the ECO stage,
..                            the tile signed off again, reset trials
.. ----------------------------------------------------------------

====================================================================
R49 routed, its ECO stage, the tile's run R50 and the reset trials
====================================================================

1 Detailed route of R49
=======================

``make gds-top`` in the rebuild folder (commit 36038b6, 14 threads) took
R49 on from its global route. Nothing before the detailed route reran:
every earlier stage's digest matched.

==========================  =============================================
Item                        Result
==========================  =============================================
time                        74.9 minutes, peak 14.2 GB
wire length                 741,458 um, 196,259 vias, no wire above M7
router markers              1: M2 metal spacing at the west edge of
                            ``u_tile_4`` (322.48, 206.62 um), net11146,
                            left from the fourth optimisation pass on
WNS, TNS (SS, setup)        -381.1 ps, -114,175 ps (the ECO stage's
                            extraction of the routed wires)
WNS, TNS (FF, hold)         -76.4 ps, -13,486 ps
cells                       13,753
==========================  =============================================

The worst path is channel 0's reset register to the load bus's spine
clock gate, through the net of 517 ps slew that the global route
showed: the routed top, like the global route, has had no repair on its
wires yet.

2 ECO stage, first attempt: DPL-0033
====================================

The ECO stage's first round (commit 36038b6) trimmed the register tree
(113 tree cells edited, 195 delay buffers in, 36 out; registers within
23.4 ps of their mean at FF and 26.8 ps at SS before rerouting, from
83.8 and 130.6 ps), trimmed the tiles' leads (4 to 8 buffers a tile,
margins then -6.9 to +3.1 ps), repaired 195 slew nets (171 buffers,
108 resized), setup from -144.9 ps to -72.2 ps (23 endpoints left,
the worst at tile 5's reset copy, ``u_reset.tile_reset_n[5]``), and hold
with 604 buffers. Its legalisation then stopped with DPL-0033: four of
tile 0's result registers, which the floorplan fixes in their slots,
had been resized to SDFHx4 and overlapped a hold buffer or a wire
buffer that the legaliser had locked beside them, since it moves only
the cells that repair changed.

Fix (commit 71a8bbb): ``flow/result_release.tcl``, sourced by the ECO
stage ahead of its repair (top only), sets the 246 fixed result
registers PLACED, so that a resized one is legalised like any other
changed cell and an unchanged one is locked where it stands.

3 ECO stage, second attempt: RSZ-0060
=====================================

With the registers released, the first round made the same edits and
repairs, legalised, rerouted 2,621 nets (82.5 minutes, 18.9 GB peak;
the router marker of section 1 stayed, 1 before and 1 after) and
extracted the new wires: 1,158 slew, capacitance or hold misses. The
second round repaired 216 slew nets (60 buffers) and then hold: the
extraction put hold at -395.0 ps (1,104 endpoints, -62,267 ps in all,
the worst at the scan input of ``u_load_bus.west_data[148]``), and the
repair stopped with RSZ-0060 (maximum buffer count) after 8,183 hold
buffers, still at -50.9 ps. No database was written.

Hold misses of this size after the reroute mean that registers on
neighbouring scan links are clocked up to about 400 ps apart on the
routed wires, while the first round had balanced the register tree to
within 27 ps on the wires before the reroute. Run R44's ECO stage, with
the same trims (109 delay buffers in, 51 out), needed 803 hold buffers
in its second round. The cause has not been found. A probe on a
scratch copy of R49's routed database (the trim, then the ECO's
legalisation) rules out one candidate: the 195 trim buffers move 0.5 um
on average and 1.4 um at most from the tree cells that they stand
before. Still to test: the routes of the clock nets that the trim
rewired (the late branches whose delay buffers were taken out, whose
loads join their input nets) and of the 1,578 nets whose wires the
round removed. The ECO stage writes no database between rounds, so the
next attempt needs the first round's state kept for that reading.

4 The tile's sign-off run again, R50
=====================================

The tile in the rebuild folder is that of run R46 (the ECO stage rerun
by make with the new SDC order, unchanged from R37), and its GDS was
streamed there again, so the top's levels check needs a passing run of
the tile on that GDS. ``make signoff-tile SIGNOFF_JOBS=3`` (commit
36038b6, beside the top's detailed route) says ``SIGNOFF PASS
iskar_tile``: 28 checks pass, with the figures of R41 (setup +14.0 ps,
hold +7.8 ps, power 116.24 mW, 36,422 synthesised cells). Excerpt:
``r50_tile_signoff.txt``.

5 Reset distribution: trials R50a to R50c
=========================================

After the clock tree and after the ECO's first repair round, R49's
worst setup paths run from the reset synchroniser's second stage to the
distribution registers (-153.1 ps after the tree, -72.2 ps after the
first ECO repair, at tile 5's reset copy). The synchroniser sits in the
west strip by ``rst_n``'s south pin (x = 15 to 56 um), and its
first-stage registers, but the west strip's, lie 430 to 940 um east of
it. Those positions are
not their loads': each tile's copy drives only its tile's ``rst_n`` pin,
but R49 placed tile 0's copy 270 um east and 120 um south of that pin
and tile 2's 255 um east of it. Global placement weighs wire length and
density alone, and a register whose only net is a two-pin one drifts
into the free east strip.

Trials in a build folder of their own (a copy of the tile views, the
top from its floorplan at 6 threads, placement only):

- R50a: ``rst_n`` moved beside ``clk`` at the back gap (the middle of the
  core's width), registers free. Placement put both synchroniser stages
  at the east edge (x = 951 um), 470 um from the pin: -173.7 ps on
  ``rst_n`` against its 300 ps, and -389.0 ps on tile 0's result
  register to the east data register.
- R50b: as R50a, with the two stages fixed in the spine above the pin.
  The tile copies still drifted east (tile 0's to x = 699 um, 390 um from
  its pin; the west first stage to 689 um, its one load at 95 um), and
  the repair's buffers on ``rst_n``, which runs up the gap between the
  tile backs where there is no row, were legalised up to 160 um aside:
  -496.4 ps on ``rst_n``.
- R50c: as R50b, with each tile's copy fixed next to its tile's pin and
  ``rst_n`` left unbuffered (its net marked do-not-touch in the
  floorplan). The floorplan put the six copies 1.3 to 3.0 um from their
  pins and the stages at (477.4, 242.2) um. ``rst_n`` then meets its
  300 ps (+27.3 ps on the placement estimate) but reaches the first
  stage at 458 ps of slew, over the 320 ps limit, which repair cannot
  mend on a do-not-touch net. The worst paths at this stage moved into
  the west strip (-816.6 ps, the skid to the decoder, through wire
  buffers of place.tcl's repair that were legalised far from their
  wires, the effect that the placement repair stage of design review
  R18 removes); these trials ran at 6 threads, so their placement is
  not that of R49 at 14, and only their reset figures are compared
  here.

None of these trials is in the flow: the synchroniser's place and the
route of ``rst_n`` up the gap are not settled, and a change of the
floorplan reruns the top from its floorplan, about seven hours to its
GDS. Design review R23 records the fault and the trials as open.

6 Where the ECO stage goes from here
====================================

The rebuild folder keeps R49's routed database (``6_route.odb``), whose
digests match commit 71a8bbb; the ECO stage can be rerun from it once
the hold blow-up of section 3 is understood. A second probe on scratch
copies of it (an incremental global route and global-route parasitics
on every net, without the trims) shows the skew that the trims must
mend: the scan link from ``u_load_bus.g_channel[0].spine_data[86]``
(behind channel 0's spine clock gate) to ``u_load_bus.west_data[148]``
(behind the west gate) is clocked 600 and 763 ps at FF, -69.0 ps of
hold with the data path at 72 ps. The same probe with the trims gave
parasitics far below those without them on every clock stage (12 ps a
tree buffer against 25 to 45 ps), so its figures are not read here.

.. ----------------------------------------------------------------
.. r47_grid_and_merge.rst    The top's routing check again, its grid
..                           and its merge registers
.. ----------------------------------------------------------------

==================================================================
R47 to R49, the top's routing check, its grid and merge placement
==================================================================

1 The routing check alone on R44, R47
=====================================

The sign-off command (version 1.6d) ran its routing check alone on the
routed top of R44, from a checkout of commit 3bb683c on the build folder
of R44 (``--only routing -j 4``, its own ``--out``). The check now routes
the top in windows, one router session at a time: its own process stayed
at 7.4 GB once it had read the shape table, and the sessions at 10 to
16 GB. It passed.

===================  ===========================================
Item                 Result
===================  ===========================================
opens                0 of 13,236 signal nets open
shorts               0
rules                0 violations
inside               0 nets with a wire or pin outside the die
top_layer            0 nets above M7
wire length          534,836 um, 145,999 vias
time                 6,137 s
===================  ===========================================

The routing row of ``signoff/pending`` is therefore no longer a tool
limit: the check has not yet run on the rebuilt top.

A run of drc, lvs and macros alone on R44 (R47d) was started beside the
flow runs below. The kernel ended the command's process at 26.1 GB,
when the flow runs beside it held the rest of the machine, so this gives
no verdict on the tool; the drc row keeps run R45d's figures. The rules
that R45d reported on its three windows (V5.M6.AUX.2, M5.S.5,
V6.M7.AUX.2 and those that the tile also shows) are all on the
command's list of rules that stock blocks break, so none of its 3,652
markers was judged a failure.

2 The top's grid, R47i
======================

The ir check on R44 (run R45p) read a drop of 22.19% on VDD. The feed
points were five on one 1.6 um M9 strap under each bump, and the bumps
of a rail 86.4 um apart along a strap. M6 to M9 have about 0.4 ohm a
square in the check, so a 1.6 um strap has 0.25 ohm a um, and the
17 mA out of a bump over a tile drops tens of millivolts along it. The
most current ran along the M9 straps next to the feed points.

Each trial grid below was built by ``pdn_top.tcl`` on the new floorplan
and solved by OpenROAD's ``analyze_power_grid`` in a scratch session:
the six tiles at 116.2 mW each (the top's own cells left out, 2% of the
power), the layers at the resistances that the ir check's log lists,
and the feed points of ``signoff/iskar_pme.bumps.toml`` (rewritten by
``scripts/bump_sources.tcl`` for each bump's three straps). These are
estimates, not the command's check. On R44's grid the estimate read
21.95% against the check's 22.19%.

=====  ================  ================  ================  ==========
Grid   M6 width/pitch    M7 width/pitch    M8, M9            VDD drop
=====  ================  ================  ================  ==========
R44    0.288 / 10.8      0.544 / 21.6      1.6 / 43.2        21.95%
A      0.288 / 10.8      0.544 / 21.6      1.6 / 5.4         5.39%
B      0.288 / 10.8      0.544 / 10.8      1.6 / 5.4         4.30%
C      0.288 / 5.4       0.544 / 10.8      1.6 / 5.4         2.58%
D      0.288 / 3.6       0.544 / 10.8      1.6 / 5.4         2.36%
G      0.288 / 2.7       0.544 / 10.8      1.6 / 5.4         1.86%
H      0.288 / 3.6       0.544 / 5.4       2.0 / 5.4         1.77%
R48    0.288 / 3.6       0.544 / 5.4       1.92 / 5.4        1.80%
J      0.160 / 3.6       0.544 / 5.4       1.92 / 5.4        2.31%
K      0.160 / 2.7       0.544 / 5.4       1.92 / 5.4        1.77%
=====  ================  ================  ================  ==========

Dense M8 and M9 took the drop from 22% to 4 to 5%. What was left lay in
the tiles' M5 supply pins: a tile draws its current at the nodes of its
M5 pins, and the M5 segments between two crossing M6 straps (0.12 um
wide, 3.9 ohm a um) lost 6.3 mW, about as much as all of M6 to M9
together (6.9 mW) in grid D. The M6 pitch therefore sets the drop. M6 is
also the only layer that runs east over the tiles, and grid R48's 0.288
um straps every 3.6 um took 20% of its tracks, which overflowed there
(section 3). Grid K, 0.16 um every 2.7 um, takes 15% and estimates
1.77%.

3 The merge registers, R47p and R48
===================================

Global placement had put the 246 tile result registers at the east edge
(R46). Two ways of holding them by their tiles' result pins were tried
on scratch copies (R47p):

- An inclusive region of 4.3 x 11.3 um a tile stopped global placement
  at once (GPL-0304, NaN step). The placer counted 1,427 um2 of fixed
  area in every region, the west stage's 1,600 um2 region included,
  whatever its size.
- Registers placed and fixed in the floorplan: the first pass of setup
  repair upsized 84 of them (SDFHx1 to x3 and x4), which the legaliser
  cannot move, and placement ended with 84 overlaps (DPL-0033). The
  floorplan now gives each register a slot as wide as the widest scan
  twin (1.674 um), next to its pin, and swaps it for its scan twin
  there, since the swap in placement would unplace it.

R48 placed the top with the fixed registers and grid R48:

==========================================  ==================
Item                                        R48
==========================================  ==================
WNS after placement (SS, ideal clock)       -561.1 ps
repair_design at placement                  4,942 buffers in 1,584 nets
placement repair stage, two passes          -439.3 ps, 14,266 cells
worst path                                  ``u_tile_0`` to ``scan_out[3]``
global route overflow (3 iterations)        3,501 (M6 2,452, M4 722, M2 299)
overflow over the tiles beside the spine    2,350
overflow in the spine                       1,133
==========================================  ==================

The overflow over the tiles was on M6 next to the spine, on the load and
dispatch buses, where the grid's M6 straps left three tracks a gcell. In
the spine, the wires of the merge ran east beside the buses: synthesis
had mapped the six-input OR as an AND4 of tiles 5, 2, 3 and 1 and an
AND3 of tiles 4, 0 and that, so every register drove its own wire east.
The worst paths were the tiles' scan outputs, down channel 0 to the
south pins through eleven buffers, one stage of them 346 ps, where the
legaliser had found no site nearer.

Two changes followed. The OR is taken by pin channel first, on nets that
synthesis keeps (RTL change after freeze, specification section 10; the
netlist now has an AND4 of channel 0's four tiles and a NAND2 of
channel 1's two, and ``make merge-equiv`` passes), and the grid's M6
straps are narrower (grid K). The first placement with the kept OR, on
grid J, inserted 2,654 buffers in 1,112 nets at placement; that run was
stopped for grid K, since J's estimate left 0.09% of margin.

4 The rebuild, R49
==================

R49 is the top rebuilt by make from synthesis on the kept OR and grid K
(commit b3e7352), with the tile of R37. Synthesis gives 4,607 cells.
A global route of the placed database at the routing stage's layer
adjustment (0.05, three passes, in a scratch session) left 149
overflow; at placement's 0.25 it left 983 (R48: 3,501), on the load and
dispatch buses over the tiles beside the spine and in the spine.

==========================================  ==================  ==================
Item                                        R48                 R49
==========================================  ==================  ==================
repair_design at placement                  4,942 buffers in    2,654 buffers in
                                            1,584 nets          1,112 nets
WNS after placement (SS, ideal clock)       -561.1 ps           -327.0 ps
TNS after placement                         -118,638 ps         -5,676 ps
cells after placement                       12,388              8,964
WNS after the placement repair stage        -439.3 ps           -137.4 ps
TNS after the placement repair stage        -19,483 ps          -503.2 ps
cells after the placement repair stage      14,266              10,302
trial global route overflow (0.05)          --                  0
==========================================  ==================  ==================

The placement stage's own trial global route, at 0.25, was still in its
extra passes after 17 of 50 (26 minutes) and was stopped. The stage had
written its database before the trial, and the copy taken then was put
back, so that make went on from it; the stage's report lacks its
overflow lines. The placement repair stage's trial now routes at the
routing stage's adjustment with ten passes at most, and found no
overflow.

The worst paths after the repair stage run from the reset synchroniser's
second stage to the tile reset registers of tiles 5 and 2 and to the
east port's clear (-137.4, -86.0 and -86.3 ps), through thirteen
buffers over 700 um with stages of 60 to 114 ps, and from tile 1's
result register to the east port's valid and idle registers (-46.4 and
-32.8 ps). The scan outputs, R48's worst, are not among the worst
paths reported.

.. figure:: figures/top_place_r49.png

   Placed top of R49, drawn from the placement stage's DEF: the six
   tiles, the spine between the rows, the fixed result registers in the
   pin channels beside the result pins.

5 Clock tree and global route of R49
====================================

The clock tree stage built the register tree by location (167 leaves,
49 branches, 38 repeaters, 340 delay buffers): the top's 1,919
registers are clocked 585.7 to 603.5 ps at FF, and each tile's clock
pin leads them by 277.5 to 281.7 ps at FF against the 286.6 ps that the
tiles' register latency asks for, and by 425.0 to 444.8 ps at SS
against 415.8 ps. Hold repair put in 2,799 buffers (R44: 3,123).

==========================================  ==================  ==================
Item                                        clock tree          global route
==========================================  ==================  ==================
WNS (SS, setup)                             -153.1 ps           -381.3 ps
TNS (SS, setup)                             -3,230 ps           -94,602 ps
WNS (FF, hold)                              +8.9 ps             -92.7 ps
cells                                       13,753              13,753
overflow                                    --                  0 (after 30 extra
                                                                passes, 14 min)
==========================================  ==================  ==================

After the tree, the worst paths still run from the reset synchroniser
to the far distribution registers (-153.1 ps to tile 5's). On the
global routes 298 pins break the 320 ps slew limit, in the west strip's
load-bus registers and on the net of channel 0's reset register, which
now resets the result registers of four tiles 250 um apart (517 ps of
slew, and -381.3 ps through it to the load bus's spine clock gate).
The top leaves repair on the global route off (``groute_repair``),
since it stopped with GRT-0228 in run R19, and repairs on the routed
wires in the ECO stage.

A trial of the repair on the global route (R49g, ``groute_repair`` set
to 1 in a scratch copy of the settings, on R49's clock tree database,
14 threads) routed without overflow as above. Its repair_design pass
on the global-route parasitics took about 45 minutes on one busy
thread; setup repair then started from -243.7 ps (968 endpoints, worst
at tile 5's reset register) and stopped at once with GRT-0228, the
router's edge usage underflow of run R19. The setting stays off, and
the 298 slew pins go to the ECO stage's repair on the routed wires, as
in R43 and R44. Detailed routing of R49 has not been started: with the
ECO stage after it, it takes about four hours.

A third probe of the command's drc alone on R44 (R47d2, nothing beside
it but the trial above) ran from 12:49 to 13:20, when it was stopped
for landing: its OpenROAD session reached 15.4 GB and its own process
20.1 GB, growing by about 0.6 GB a minute, before any window was
reported. It decides nothing either.

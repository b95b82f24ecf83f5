.. ----------------------------------------------------------------
.. r52_load_registers.rst    R52a and R52: the load bus's spine
..                           registers fixed by their tiles' pins
.. ----------------------------------------------------------------

=========================================================================
R52a and R52: the load bus's spine registers fixed by their tiles' pins
=========================================================================

1 Why
=====

R51's top (reset under the first pin channel) read -341.6 ps and a TNS
of -72.2 ns on its global route's parasitics, before any repair, with
hold at -148.1 ps. A query of instance locations on R51's global-route
database (``openroad`` reading ``6_groute.odb``, instance boxes only)
found the cause in the placement of the load bus
(``iskar_top_load_bus``):

- Channel 0's spine registers (``u_load_bus.g_channel[0].spine_data``)
  lay at x 875 um, in the free east strip, while the tile pins that
  they load (tiles 0, 1, 3 and 4, on the pin channel at x 310 to 323 um)
  lie 550 um west of them. The path from ``spine_data[215]`` to tile 0's
  ``load_data[215]`` ran east to west through six buffers, one stage of
  322.8 ps (-299.6 ps).
- The west register (``u_load_bus.west_data``, 256 flops) lay at x
  546.5 to 830.6 um with its clock gate ``u_west_gate`` at (682.4,
  241.4) um. The west reset stage (``u_reset.west_reset_n`` at (325.5,
  241.7) um) reached the gate's enable through an inverter at x 38 um,
  in the west strip, and back east: 917 ps of data path against a gate
  clocked about 250 ps ahead of its registers (-341.6 ps).

2 Change
========

Commit 3ec5351 (``floorplan_top.tcl``, setting ``load_registers``):
each channel's spine registers are swapped for their scan twins and
fixed, at floorplan, in the free slots nearest the mean of the tile
pins that they drive through up to three gates, each slot twice a
register's width so that the rows round them keep room for buffers.
The ECO stage releases them with the other fixed registers
(``fixed_release.tcl``). Design review R24, specification section 7.

3 Trial R52a
============

Stages run by hand in a scratch folder on R51's synthesis and R51's
tile views, one thread, with the placement stage's trial global route
stopped by its process id once the database was written:

=====================  ===========================  ====================
Stage                  R52a                         R51
=====================  ===========================  ====================
placement              -17.1 ps, TNS -35.2 ps,      -397.2 ps, TNS
                       6,753 cells                  -11,158 ps, 10,407
placement repair       +0.6 ps, 7,378 cells         -100.7 ps, 12,002
clock tree             -42.7 ps, hold +9.7 ps,      -171.3 ps, hold
                       9,691 cells                  +5.0 ps, 15,575
global route           -110.7 ps, TNS -1,624 ps,    -341.6 ps, TNS
(before repair)        hold -11.3 ps, overflow 28   -72,167 ps, hold
                                                    -148.1 ps, overflow 0
=====================  ===========================  ====================

A query of R52a's placement repair database put the west register at
x 196.5 to 295.3 um (median 262.6), the decoder's cells at median x
155.2 um, the west clock gate at (214.2, 240.6) um and the west reset
stage at (78.5, 253.0) um. The global route stage stopped on its own
check: 28 overflow, every gcell of it in the one column at x 322.05 to
322.62 um across the spine, where the spine passes tile 1's west edge
(``route_congestion.rpt``), with channel 0's registers packed round the
point where the spine meets the pin channel (within 12.4 um of it).

4 R52
=====

Commit aecd406 leaves the spine's rows out of the slots, so channel 0's
registers stand in the pin channel above and below the spine (within
24.9 um of their point) and channel 1's east of tile 2 (within 21.9 um).
make rebuilt the top from its floorplan (``make gds-top``; synthesis
and the tile unchanged, so their stages did not rerun), 14 threads.

- Placement: -97.7 ps, TNS -99.6 ps, ``u_tile_2`` to ``scan_out[11]``
  (a scan port budget in the functional mode); 7,223 cells. The stage's
  trial global route ended by itself in about 10 minutes with no
  overflow (R51's ran 1 h 37 min and was stopped).
- Placement repair: +1.8 ps, TNS 0, 7,903 cells, no slew pin over the
  limit, no overflow in its trial route.
- Clock tree: -75.3 ps setup (``s_axis_tdata[249]`` to
  ``u_skid.beat_data[249]``, a west input against the skid registers,
  which the tree clocks about 110 ps ahead of the reference register;
  the ECO stage's register trim balances them), TNS -1,762.5 ps, hold
  +9.5 ps at FF (1,690 hold buffers), 10,092 cells, 7.8% SLVT.
- Global route: no overflow; on its parasitics before any repair
  -71.7 ps setup (the same west input), TNS -3,084 ps, then the merge
  paths from the tile result registers to ``east_data`` (-67.3 ps,
  weak drivers such as a BUFx3 on 38.5 fF); hold -18.3 ps at FF
  (``u_merge.g_tile[0].data_q[21]`` to ``u_merge.g_tile[1].data_q[7]``),
  TNS -690.9 ps. The tiles lead the top's registers by 256 to 287 ps
  in the stage's report (``groute_macro_clocks.txt``).

The layout picture after the placement repair stage is
``figures/top_place_r52.png`` (drawn by the stage's recipe): the west
strip's logic, the spine, the two load register groups at the channels
and the merge registers at the east strip's west edge; the east strip
is otherwise empty.

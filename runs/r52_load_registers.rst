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

5 R52: detailed route, ECO stage and final
==========================================

Stage times from the databases' dates, 14 threads: floorplan to the
clock tree 16 minutes (the placement stage's trial global route ended
by itself), global route 2, detailed route 32, ECO stage 1 h 57 min
(peak 23.6 GB), final 5 and GDS 7; from the floorplan to the GDS 3 h
0 min.

- Detailed route: no router marker; on its extracted wires before any
  repair -132.2 ps setup (merge paths, ``u_merge.g_tile[3].data_q[10]``
  to ``u_merge.east_data[10]``), TNS -2,351 ps; hold -37.7 ps at FF
  (``u_tile_2`` to its result register), TNS -1,021 ps.
- ECO round 0 (the top's own edits, routed and extracted before any
  repair, first use on a routed top): the register trim edited 81 clock
  cells (75 delay buffers in, 40 out), bringing the registers from 57.2
  to 19.3 ps off their mean at SS and from 42.2 to 31.8 ps at FF before
  the reroute (``eco_register_trim.txt``); the lead trim put 4 to 6
  buffers ahead of each tile, leads within 4.8 ps of the target
  (``eco_lead_trim.txt``); 153 nets rerouted with no marker. Extracted:
  -117.2 ps setup, hold -56.1 ps, TNS -2,218 ps
  (``eco_edit_timing.txt``).
- Round 1: slew repair on 153 nets (81 resized, 51 buffers), setup on
  59 endpoints to +10.0 ps on the estimate (124 resized, 108 of them
  threshold swaps), hold on 400 endpoints (757 buffers); 2,452 nets
  rerouted with no marker; 69 slew, capacitance or hold misses on the
  extraction.
- Round 2: 245 slew violations (82 resized, 63 buffers), hold on 162
  endpoints (240 buffers); 956 nets rerouted with no marker; 5 misses.
- Round 3: slew splits; 49 nets rerouted with no marker; 4 misses left,
  all slew: ``_3445_/Y`` 357.6 ps, ``_3107_/Y`` 344.8 ps, ``_5676_/Y``
  339.8 ps and ``_3115_/Y`` 323.5 ps against 320 ps.
- The ECO stage's R49 failures did not recur: no DPL-0033 (the fixed
  registers, 766 with the load registers, were released first) and no
  RSZ-0060; round 2 needed 240 hold buffers against round 1's 757, and
  after round 3's extraction hold is +7.2 ps at FF. Whether round 0
  is the reason is not shown: R52's placement differs from R49's.

Final report (``report.tcl``, one corner a session, on the final
extraction):

==================  ===========================================
Item                R52
==================  ===========================================
SS setup            -91.8 ps, TNS -2,240.4 ps: ``s_axis_tdata[205]``
                    to ``u_skid.beat_data[205]``, then three more west
                    inputs (-81.0 to -71.8 ps) and the merge paths
                    (-69.7 ps, ``u_merge.g_tile[0].data_q[26]`` to
                    ``east_data[26]``)
SS hold             +31.0 ps
FF setup, hold      +157.7 ps, +7.2 ps
cells               11,284 without taps (2,705 hold buffers, 468
                    clock buffers), 48.8% with taps, 8.7% SLVT
tile leads at FF    250.2 to 265.5 ps (``final_macro_clocks_FF.txt``)
==================  ===========================================

The west input paths carry up to seven hold buffers of the ECO's hold
repair, and the clock tree clocks the skid registers about 107 ps ahead
of the reference register of the port budgets (``u_decoder``'s
``dispatch_data[216]`` at 867.9 ps against 760.6 ps at SS), so the
400 ps input budget leaves them too little. The picture of the routed
and filled top is ``figures/top_final_r52.png`` (drawn by the final
stage's recipe).

6 Sign-off on R52, in parts
===========================

The top's sign-off run was started in two parts beside each other, each
with its own output folder: the timing and logic checks (``--only
lock,size,structure,crossings,placement,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``)
and the grid, power and ir checks. Together they drove the machine out
of memory: the sign-off command's own process holds about 7.8 GB in
each part, its layout export 11 to 17 GB and each timing or grid
session 16 to 18 GB. The out-of-memory killer ended the top's scan
shift simulation (``iverilog``, 19 GB, started beside them) and then
the timing part's func/SS session. The grid, power and ir part was then
stopped by its process id, before its grid check reported, so that the
timing part could finish alone.

The timing part's result (excerpt in ``r52_top_signoff_parts.txt``):
lock, size, structure, placement and crossings pass; corners,
parasitics, clocks, electrical, sdc, constrained and exceptions report
the error of the ended session, and slack stays open on it. The
sessions that did finish read, in their reports: func/TT setup
+129.1 ps and hold +15.4 ps, func/FF setup +157.7 ps and hold +7.2 ps,
no slew or capacitance miss at TT or FF. func/SS setup has no figure
from the command; the flow's final report reads -91.8 ps.

What this shows for the next run: the top's parts must run one at a
time (as ``TOP_SIGNOFF_JOBS=1`` already sets for the whole run), and
the scan shift simulation of the top alone.

The timing part was then run again alone (``--only
lock,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``,
``--out build/signoff/pme_timing2``, 77 minutes; excerpt in
``r52_top_timing.txt``):

==============  ======================================================
Check           R52, run alone
==============  ======================================================
lock, corners,  pass
parasitics,
sdc,
constrained,
exceptions
clocks          pass, 10 of 10 items (the register latencies at ports
                and the tiles' leads included)
slack           open, 29 of 30 items pass: setup/func/SS -91.8 ps,
                ``s_axis_tdata[205]`` to ``u_skid.beat_data[205]``, 74
                of 5,428 endpoints, 2.24 ns in all; hold passes in
                both modes at every corner (+7.2 ps at FF)
electrical      fail, 11 of 13 items: 4 pins over the 320 ps slew
                limit at SS in both modes, worst ``_3445_/Y`` 357.6 ps
==============  ======================================================

The command's figures equal the flow's final report (-91.8 ps setup,
+7.2 ps hold).

7 Scan shift on R52
===================

``make scan-shift LEVEL=iskar_pme``, run alone on the final databases
of R52 and R51's tile (18 minutes; iverilog needs about 19 GB): 26
chains, 23,387 scan flops, all traced and none without scan; each chain
shifts the pattern end to end (SCAN PASS), and the top's two chains
(959 and 960 flops) match the placement stage's chain report.

.. ----------------------------------------------------------------
.. r43_top_route_register_trim.rst    Top routed through make, register
..                                    trim, merge-register trials
.. ----------------------------------------------------------------

=====================================================================
R43 and R44, the top routed through make, and the register tree trim
=====================================================================

1 The top from its global route to GDS, R43
===========================================

``make gds-top final-top`` at commit ed010a3 (flow of 4d02937, 14
threads) went on from the global route of R42e: detailed route, the ECO
stage with the tile lead trim and three rounds, the final stage and the
GDS. The detailed route took 45 minutes (R33's took 2 h 9 min on the
same thread count) and ended with no router violation and no antenna
violation.

- Lead trim (``reports/eco_lead_trim.txt``): the six tiles' leads came
  out 59.1 to 104.0 ps longer than the tiles' own latency, mean over FF
  and SS, and took 5 to 9 buffers each, to within 3.7 ps.
- ECO rounds: round 1 changed 2,489 nets and left 3 slew, capacitance or
  hold misses on the extracted wires; round 2 changed 84 and left 1, a
  hold miss; round 3 had nothing to split. No round left a router marker.
- Final, one corner a session (``reports/final_timing_*.txt``): setup
  -51.8 ps at SS (TNS -175.2 ps), hold -33.1 ps at FF (TNS -961.1 ps),
  12,194 cells without taps, 2,690 hold buffers, 10.9% SLVT, 48.8%
  utilization with taps, no slew or capacitance miss at either corner
  (the tie-cell slews of R38 are gone, design review R19). Mean register
  latency 730.1 ps at SS and 489.6 ps at FF.
- Worst setup paths at SS: ``u_tile_1`` to
  ``u_merge.g_channel[0].data_q[0]`` (-51.8 ps), the reset
  synchroniser's second stage to ``u_reset.tile_reset_n[5]`` (-46.5 ps)
  and ``[2]`` (-23.2 ps), ``u_tile_4`` and ``u_tile_3`` to channel 0's
  merge registers (-17.3 and -16.8 ps).
- Worst hold paths at FF: ``s_axis_tdata[198]`` and its neighbours to
  ``u_skid.skid_data`` (-33.1 ps and up). The input's early budget counts
  from the register nearest the mean arrival (``u_merge.east_data[41]``,
  420.0 ps at FF), and the skid register's clock came 73.9 ps after it:
  the same spread of the register tree as the port-skew miss of R38. The
  ECO stage's own session, with both corners loaded, read its worst hold
  at -8.1 ps (``u_skid.beat_data[130]`` to ``u_decoder.dispatch_data[95]``)
  and did not see these input paths fail; why the two sessions differ
  has not been traced.

2 The command's other checks on R43, R43s
=========================================

``signoff run signoff/iskar_pme.toml --only logic,layout,decks,levels,goals
-j 2`` on a copy of R43's files (the tile's of R37 and its whole run R41
beside them), while the ECO stage of R44 ran in the build. After 80
minutes the out-of-memory killer ended the command's own process at
23.2 GB (it was given the higher kill score, so that the flow run was
kept); it was then reading the power check's per-instance table
(``power/instances.tsv``, 416 MB for the flat top with its six tiles).
The items reported until then:

==========  ============================================================
Check       Result on R43
==========  ============================================================
size        pass (the tile's cells are not counted at the top)
structure   pass (21 listed constant outputs)
equiv       pass (with ``scan_en`` at 0; the scan outputs not compared)
rtl         pass (as equiv)
crossings   every item passes; fails only on its stale pending row,
            which is now removed
placement   pass
grid        every item passes; fails only on its stale pending row,
            which is now removed
antenna     N/A: the kit has no antenna rules
==========  ============================================================

Not reported: macros, routing, power, ir, drc, lvs, levels, goals. The
command's process needs more than 23 GB on the top, so its whole run
must have the machine to itself (R31 was ended at 29 GB).

3 Register tree trim on a copy of R33, R43t
===========================================

On R33's final wires the sign-off command found the top's registers at
626 to 777 ps at SS, the skid's by the west edge earliest and the load
bus's spine registers latest, where the clock tree stage had built them
within its 20 ps window on estimated wires (run R38). The same error of
the estimate made the tiles' leads long (design review R17). The new
script ``register_trim.tcl``, sourced by the ECO stage ahead of the lead
trim, reads each register's latency on the extracted wires at FF and SS
and walks the tree from the clock port: where a tree cell's registers lie
on average more than half a step (4.5 ps) early against the mean of all
the top's registers, delay buffers go in ahead of its clock input; where
they lie late and the cell is one of the tree's own delay buffers with a
single load, it is taken out. Cells above a tile's clock pin are only
walked through.

The trial loaded R33's routed database and its extraction in a session
of its own (2 threads), ran the register trim and then the lead trim,
and read the result before any reroute, with no wire on the new
connections:

======  =================  =================
Corner  before: spread     after: spread
======  =================  =================
FF      439.6 to 515.4 ps  441.3 to 479.6 ps
        (42.5 from mean)   (27.2 from mean)
SS      633.6 to 777.4 ps  703.6 to 746.8 ps
        (85.5 from mean)   (26.7 from mean)
======  =================  =================

151 tree cells were edited (153 delay buffers in, 70 out) in 232 s. The
lead trim that followed put 2 to 6 buffers ahead of each tile, in place
of the 5 to 9 of R39, since the spine registers that launch into the
tiles were no longer late.

4 Merge registers held in the pin channels, R43a and R43b
=========================================================

The merge-path miss comes from where the placer puts channel 0's OR
registers: 685 to 772 um across the core in R42e, in the east strip,
while the result pins of their western tiles lie at about 314 um. Two
trials held those registers in their pin channels by inclusive regions,
in a worktree of their own with a copy of the build (floorplan to
placement, 3 cores), and neither was kept:

- R43a: a box of 9.8 x 40 um in each pin channel, south of the spine.
  Global placement diverged at once (GPL-0305): the placer gave each
  region 1,427 um2 of fixed area, more than the box, and a negative
  utilization (-1.4%). The west stage's region of 1,600 um2 passes the
  same count only because it is larger.
- R43b: both halves of each pin channel, north and south of the spine
  (4,560 um2 a channel), which the placer took. The registers sat at
  y = 222 to 232 um, next to the spine crossing. But the regions keep
  every other cell out of the channels, so the tiles' scan outputs found
  no buffer site on their way down to the south edge: -274.4 ps after
  global placement and -138.4 ps after the placement repair stage, on
  ``u_tile_2``'s ``scan_out`` paths (R42e: -138.0 and +1.1 ps), with 17
  slew pins over the limit and 13,134 cells (8,740 in R42e). The trial
  was stopped there.

The merge paths therefore stay open (design review R21).

.. ----------------------------------------------------------------
.. r37_place_repair_trim.rst    Tile with three ECO rounds, top timing
..                              checks, placement repair, lead trim
.. ----------------------------------------------------------------

===========================================================================
R37 to R42, tile ECO rounds, top timing checks, placement repair, lead trim
===========================================================================

1 Tile through the ECO stage's three rounds, R37
================================================

``make final-tile abstract-tile gds-tile`` at commit fc32655 (8 threads)
reran the tile from its ECO stage on the routed database of R22's flow
(the route of R32). A first start was stopped after 8 minutes, when
eco.tcl gained the hook for a level's own edits (section 4); the rerun
took about 65 minutes to the GDS.

- Round 1 changed 185 nets and left one slew, capacitance or hold miss
  on the extracted wires; round 2 changed 90 and left two; round 3 split
  the nets of those two load pins (four nets routed) and left none. No
  round left a router marker.
- Final, extracted: setup +14.0 ps at SS, hold +7.8 ps at FF (+16.3 ps
  hold at SS), 41,024 cells without taps, 1,709 hold buffers, 54.8%
  utilization with taps, 9.4% SLVT. Register latency 231.6 ps at FF and
  360.8 ps at SS, as in R32.
- The LEF view is byte for byte that of R32; the Liberty views differ
  in the area line and the last digits of some arcs, so every later
  stage of the top runs again.

2 The command's timing checks on the top of R33, R38
====================================================

``signoff run signoff/iskar_pme.toml --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 3``
on the final database of R33, with the tile views of R32 (the views of R37
were written after its sessions had read them). It took 93 minutes,
one timing session at a time of up to 17.5 GB. Parasitics, corners, sdc,
constrained and exceptions pass every item; they failed only on their
stale pending rows, which are now removed. The rest:

==========  ===============================================================
Check       Result on R33
==========  ===============================================================
slack       setup/func/SS -31.1 ps (``u_load_bus.west_data[69]`` to
            ``g_channel[1].spine_data[69]``, 10 of 5,110 endpoints,
            -66.1 ps in all); hold/func/FF and hold/shift/FF -1.3 ps
            (``u_skid.beat_data[205]`` to ``u_decoder.dispatch_data[19]``,
            its scan input); the other 27 items pass, shift setup among
            them. The figures equal the flow's own final reports.
electrical  21 pins over the 0.32 ns slew limit in each mode and corner,
            worst 0.350 ns at SS, 0.360 at TT, 0.376 at FF: the inputs of
            the 21 output buffers of the east beat's constant-zero bits,
            all on one net from a single TIELOx1 cell.
clocks      port_skew fails in func mode: registers on port paths lie up
            to 92.6 ps from their mean arrival at SS (limit 44.4 ps, 5%
            of the period; 528 of 562 over), 63.6 ps at TT and 47.2 ps at
            FF. The earliest are the skid registers by the west edge
            (``u_skid.beat_data[30]`` at 626.2 ps, mean 718.9 ps at SS).
==========  ===============================================================

The port-skew miss is the failing case of design review R7, which stays
open with these figures. The skid registers by the west edge arrive
earliest; why their branch of the top's location-built tree arrives early
has not been traced yet.

3 Placement repair on a fresh estimate, R40 and R42
===================================================

Reading R33's placed database again with its estimate made afresh gave
-140.9 ps, with the same paths as the stage's report, while the stage's
own setup repair had ended at +2.0 ps. The order in place.tcl is:
electrical repair, legalisation, setup repair, legalisation. At the top
the legaliser's reach is a whole tile (160 x 240 um) and it moved repair
buffers up to 88 um; the setup repair then ran on parasitics estimated
before those moves, saw 6 failing endpoints, and left the load bus to
channel 1 with an INVx1 driving 26 fF at 412 ps of slew.

The new stage ``place_repair.tcl`` (top only, database ``4_repair.odb``,
which the clock tree stage reads) estimates afresh, repairs slew and
capacitance, then setup, legalises and estimates again, for up to two
passes while the slack improves and stays negative. The tile's place
stage keeps its order: its reach is 27 um and it repairs no setup there.

- R40, on a scratch copy of R33's placed database and the tile views of
  R32, 2 threads: -140.9 ps before, +0.5 ps WNS and 0 TNS after one pass,
  7,700 cells, 2.1% SLVT; the trial global route found no overflow.
- R42, ``make place-top`` at commit fc32655 on the tile views of R37,
  14 threads: placement -138.0 ps (TNS -1.39 ns, 7,611 cells, 48.7%
  utilization, 1.7% SLVT, no overflow); the repair stage then reached
  +0.5 ps WNS and 0 TNS in one pass, 7,698 cells, 2.1% SLVT, and its trial
  global route found no overflow on M1 to M7.
- R42b to R42e, the same stage by make with the changes that its own
  reports called for, at commit 4d02937. R42b added one tie
  cell for each load (section 2, design review R19): 21 TIELOx1 cells
  inserted, +0.5 ps, but 150 slew pins over the limit after the last
  legalisation, most of them load-bus inverters driving four tile pins
  over 600 um of wire (``_4123_``, INVx3, 65.6 fF, 376 ps). R42c and
  R42d added a last electrical repair, first without and then with the
  clock tree stage's wire length of 150 um: 150 pins left, then none
  but -13.6 ps WNS after the 1,017 buffers that it inserted. R42e puts
  the wire length into every pass instead: pass 1 -106.2 ps with 2 slew
  pins over, pass 2 **+1.1 ps WNS, 0 TNS**, one slew pin over, 8,740 cells,
  1.8% SLVT; its trial global route found no overflow on M1 to M7, and
  the floorplan check passes every item on it.
- The log of R42's place stage was overwritten by a start of make that
  was stopped at once (two makes had been started on the top, and both
  were stopped); its report and the make log keep the figures above, and
  its database, made from the same inputs, was kept.

4 Tile clock leads trimmed on the routed wires, R39
===================================================

On R33's final wires the tiles' clock pins led the top's registers by 41
to 82 ps more than the tiles' own latency at FF, and 76 to 128 ps more
at SS, while the clock tree stage had built them to within a few ps of
the target plus the 55 ps allowance for routing. The estimate at the
clock tree stage and the routed wires differ by more than any fixed
allowance settles: R29 came out short by 25 to 87 ps, R33 long.

``lead_trim.tcl``, sourced by the ECO stage ahead of its first repair
through the new setting ``eco_edit_scripts`` (top only), measures each
tile's lead on the extracted wires at FF and SS, takes the mean of the
two margins over the tile's own latency, and puts delay buffers
(BUFx2, tree_delay_buffer) one at a time ahead of the tile's clock pin
until that mean is within half a step (4.5 ps) of zero. The repair and
the reroute of the round then take the new buffers in.

R39 ran the ECO stage of commit fc32655 on a scratch copy of R33's routed
database and the tile views of R32, on 5 threads:

==========  ==========  ==========  ========
Tile        before, ps  after, ps   buffers
==========  ==========  ==========  ========
u_tile_0    105.4       -2.1        9
u_tile_1    75.4        1.6         6
u_tile_2    69.4        -4.0        6
u_tile_3    84.9        0.6         7
u_tile_4    90.8        -5.3        8
u_tile_5    59.0        -2.8        5
==========  ==========  ==========  ========

The three ECO rounds then changed 1,926, 191 and 22 nets, with no router
marker in any. Round 3 split the 21 nets of the tie cell's loads
(section 2), which left their slews as they were: a split buffer's input
stays on the tie cell's long net. Final figures of the stage, extracted:
setup -75.2 ps at SS (TNS -338.5 ps), hold -11.4 ps at FF (one
endpoint, ``u_decoder.payload_target[3]`` to ``dispatch_data[3]``),
12,189 cells, 2,584 hold buffers, 10.7% SLVT, 22 slew, capacitance or
hold misses. R33 without the trim had -31.1 ps and -1.3 ps.

The worst setup paths are now the tiles' result pins to the merge
registers of channel 0 in the east strip: ``u_tile_3`` (-75.2 ps),
``u_tile_0`` (-65.3 ps) and ``u_tile_4`` (-33.0 ps) to
``u_merge.g_channel[0].data_q``. On the trimmed branch the tile's clock
pin is reached at 437 ps at SS, its result leaves 527 ps later, and the
wire across the die to the merge strip takes the rest. Without the trim
the tiles were clocked 76 to 128 ps earlier at SS, which these paths
had been using. Clocking the tiles with the top's registers, as design
review R7 asks, therefore needs about 80 ps more on the merge paths from
the western tiles: a register stage for them near the tiles' pin
channels, or merge registers placed nearer the tiles, is the next fix.
The leads after the reroute were not read on this copy, since its
final stage, which writes the lead report, was not run. The flow keeps
the trim (``eco_edit_scripts``), since its clocking is the one that
design review R7 sets.

5 Tile sign-off run on R37, R41
===============================

``make signoff-tile SIGNOFF_JOBS=4`` on the database of R37. A first
start (R41a) was stopped after 29 minutes, once electrical had reported:
every item of it passed, and it failed only on the stale pending row
for the two slew pins of R32, which is now removed. The run then
started again with the pending list empty for the tile, and ended in
45 minutes with **SIGNOFF PASS iskar_tile**: 28 checks pass, and frozen,
antenna (the kit has no antenna rules), rebuilt, levels, goals and
faults have nothing to judge. Figures: setup +14.0 ps at SS, hold
+7.8 ps at FF, 41,024 placed cells, DRC 0, IR drop 0.447% (3.13 mV),
power 116.2 mW at TT, clock skew 45.7 ps, port skew 20.7 ps, mutants
100% (control 90%), lines and branches 100%. The record check passed
against runs/signoff.csv. The verdict lines are kept in
``r41_tile_signoff.txt``, and the fail lines of R38 in
``r38_top_timing.txt``.

6 Top clock tree on the repaired placement, R42e
================================================

``make build/iskar_pme/6_groute.odb`` went on from the repaired
placement of R42e. The clock tree stage reached -63.9 ps setup at SS
(TNS -3.51 ns) and +8.5 ps hold at FF, 11,301 cells, 1,946 hold buffers,
7.2% SLVT; R33's tree stage had -85.6 ps on the placement of before.
The worst paths run from ``s_axis_tdata`` to the skid registers. The
tiles' leads at FF were 270.2 to 276.1 ps against the 286.6 ps built for,
and 438.9 to 451.7 ps at SS against 415.8 ps.

The global route stage then found no overflow on M2 to M7 and read
-77.4 ps setup (TNS -3.93 ns) and -10.4 ps hold on its wires; the tiles'
leads at FF were 280.8 to 292.3 ps. The worst paths are
``u_load_bus.west_data[69]`` to ``g_channel[1].spine_data[69]`` and
``s_axis_tdata`` to the skid registers, as on R33 (-74.5 ps at the same
stage, -31.1 ps final). The placement's gain did not carry through the
clock tree: its repair runs on the built tree, and both stages leave
these wire paths about where R33 had them. Detailed routing (about
2.5 hours) was not started in this session; make goes on from here.

.. ----------------------------------------------------------------
.. r51_rebuild_reset.rst    R51: both levels rebuilt by make from an
..                          empty build folder, the reset moved
.. ----------------------------------------------------------------

=====================================================================
R51: both levels rebuilt from an empty build folder, the reset moved
=====================================================================

1 Why
=====

The machine was replaced, and its build cache with it: no stage of
either level was left. Every stage below ran under make from synthesis
in an empty build folder (a link to a new cache folder), from committed
files only. make ran the tile's targets (``gds-tile final-tile
abstract-tile``), then ``route-top`` and ``gds-top``, rather than
``make signoff`` as one command, so that the tile's sign-off run and
its own checks could run beside the top's stages.

Three changes went in ahead of the top's floorplan, since the top had to
be rebuilt from synthesis in any case:

- Reset distribution (design review R23), commit 8cd4ce7: ``rst_n``
  enters after the scan bits under the first pin channel, whose rows
  carry its buffers; the synchroniser's two stages are fixed in the
  spine above the pin, and each tile's reset copy by the tile's
  ``rst_n`` pin. The trial at the back gap (R50c) had left the pin's net
  unbuffered, 458 ps of slew, since the gap has no rows.
- ECO stage, commit 77147ab: the top's own edits (register trim, lead
  trim, release of the fixed registers) get a round of their own, round
  0, which is routed and extracted before any repair. On R44 and R49
  the first round's repair timed the trimmed clock branches with no
  wire on their new nets; on R49 the reroute then found hold at
  -395.0 ps and round 2 stopped with RSZ-0060. Whether the unwired
  trim caused those misses is not proven; round 0 makes the repair see
  the routed trim either way, and writes ``eco_edit_timing.txt``. The
  tile, which has no such edits, runs as before.
- Content stamps, commit 5075cd4: the top's ``make route-top`` and the
  tile's ``make signoff-tile``, started together, both rewrote the
  tile's shared stamp file ``2_floorplan.inputs.new``, and the top's
  make stopped with a missing file. Each make now writes its digest to
  a file named by its shell's process id. The tile's stamps were
  unchanged by the edit (no stage reran).

2 Tile
======

Stage times from the databases' dates, 8 threads: synthesis 4 minutes,
floorplan and grid 2, placement 5, clock tree 13, global route 12,
detailed route 30, ECO stage 53 (three rounds), final and GDS 2, three
timing views 5; 2 hours 5 minutes in all, peak about 10 GB in the ECO
stage.

==========================  =============================================
Item                        Result
==========================  =============================================
WNS, TNS (SS, setup)        +14.0 ps, 0 (final report, extracted)
WNS (FF, hold)              +7.8 ps (1,709 hold buffers)
cells                       41,024 without taps, 54.8% with taps
SLVT share                  9.4%
==========================  =============================================

These are R37's and R46's figures. The sign-off command's whole run on
it (``make signoff-tile SIGNOFF_JOBS=2``, 80 minutes, drc 67 of them)
says **SIGNOFF PASS iskar_tile**: 28 checks pass (excerpt in
``r51_tile_signoff.txt``). The project's own checks on the same build
pass: floorplan check on the final database, scan shift on the final
netlist (4 chains of 895, 895, 895 and 893), four-state reset (two
resets, 73 cycles checked) and the merge proof.

3 Top probe on stand-in views (R51s)
====================================

Before the tile was finished, the top's floorplan, grid, placement and
placement repair ran in a scratch folder (6 threads) on stand-in tile
views: a LEF written from the tile's placed database (its pins and
outline are those of the floorplan, which later stages keep), timing
models written from it without parasitics, and the latencies of R22's
record (231.6 ps at FF, 360.8 ps at SS). The probe checked the new
floorplan code and judged the reset at placement; its timing figures
are not the top's.

- The synchroniser was fixed at (319.4, 242.2) um, ``rst_n`` at x
  321.1 um; the tile copies 1.3 to 3.0 um from their pins.
- After the placement repair stage: ``rst_n`` to the first stage
  +84.6 ps (buffered in the channel); the worst paths were the merge
  paths from tiles 0 and 1's result registers to ``east_data`` (-120.3
  ps). Slew misses: two wire buffers and ``tile_reset_n[2]``'s D pin
  (341 ps, limit 320).
- The placement stage's trial global route (50 passes at no layer
  adjustment; its result is a report line only, since the database is
  written before it) was still in its passes after 50 minutes and was
  stopped; the repair stage ran on the written database.

4 Top, by make on the tile of R51
=================================

Synthesis: 4,601 cells, 1,919 flops, 6 clock gates (R49: 4,607 on the
same RTL). Floorplan: the reset registers placed as in the probe.

Placement (``place.tcl``): -397.2 ps on a fresh estimate after
legalisation, tile 4's result register to ``east_data[42]``; ``rst_n``
+25.0 ps; 10,407 cells. The database was written at 20:30; the stage's
trial global route that follows the write was in its 36th extra pass
at 22:07 (1 hour 37 minutes, one thread), and was stopped. The
database and reports that the stage had written were kept, the stage's
output restored and make run again, which went on from the placement
repair stage. The placement stage's report therefore has no route
overflow lines for R51. The placement repair stage's own trial route
(ten passes) stands in: its overflow line reads 1 / 0 / 2 on M6 and
0 on every other layer.

Placement repair: -100.7 ps WNS, -1,839.2 ps TNS (R49: -137.4 ps),
worst tile 0's result registers to ``east_data``; ``rst_n`` +26.1 ps;
12,002 cells, 12.1% SLVT; 5 slew pins over 320 ps (up to 610 ps, on
inputs of merge gates ``_5265_``, ``_5232_``, ``_5259_``).

Clock tree: -171.3 ps setup, TNS -7,374 ps, hold +5.0 ps at FF (2,891
hold buffers), 15,575 cells, 20.1% SLVT. The worst path is the west
second stage ``u_reset.west_reset_n`` to the enable of the load bus's
west clock gate ``u_load_bus.u_west_gate.u_icg``: the gate stands at
(682.4, 241.4) um, in the east half, and is clocked about 270 ps ahead
of the registers, while ``west_reset_n`` stands at (325.5, 241.7) um by
the synchroniser, since its loads span the west strip and that gate.
The next paths are the merge paths (-131.7 ps). Each tile's lead at FF
is 276 to 281 ps against the 287 ps asked for.

Global route: no overflow. On the global route's parasitics, before any
repair (the top leaves repair to the ECO stage): -341.6 ps setup, TNS
-72,167 ps, the same west reset path; then the load bus's spine
registers of channel 0 to tiles 0 and 1 (-299.6 ps). Hold -148.1 ps at
FF, ``u_busy.busy_middle[0]`` to ``u_decoder.dispatch_valid[3]``; 204
pins over their slew limit, up to 695 ps. R49 at the same point:
-381.3 ps, hold -92.7 ps, 298 slew pins.

The layout picture of the placed top is ``figures/top_place_r51.png``,
drawn by hand with the flow's picture script, since the placement
stage was stopped before its recipe drew it.

5 What stands
=============

The detailed route of R51 started at 22:45 and had not ended when this
record was written (at 23:51 its log read 8,787 violations after the
first pass and 80 after the ninth, peak so far 13.2 GB); make then goes on to the ECO stage, whose round 0
is the first test of the edit round. The reset change moved the worst
path from the synchroniser's fan-out (R49: -153.1 ps after the clock
tree) to the west second stage's path to the load bus's west clock
gate (-171.3 ps), which sits 357 um east of that register; whether the
ECO's repair closes it on the routed wires is open. The top's sign-off
run, its own checks (scan shift, flat timing, IR sum) and the drc retry
wait for the top's GDS.

A query on R51's clock-tree database (instance locations only) shows
why the west reset path is long: the load bus's west register
(``u_load_bus.west_data``, 256 flops behind ``u_west_gate``) lies at x
546.5 to 830.6 um (median 686.4), in the free east strip rather than
by the decoder, whose cells have their median at x 528.0 um; the west
strip ends at x 152.3 um. Global placement draws the west-stage logic
east towards the spine registers and the free strip. Keeping that
register and its clock gate near the decoder (a region like the west
stage's of design review R16) is the next step if the ECO's repair does
not close the path; it has not been tried.

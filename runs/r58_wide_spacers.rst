.. ----------------------------------------------------------------
.. r58_wide_spacers.rst    R58: the top's empty rows filled with a
..                         wide spacer, and the command's layout
..                         checks on the top
.. ----------------------------------------------------------------

=====================================================================
R58: wide spacers in the top's empty rows, and its layout checks
=====================================================================

1 The miss on R57
=================

The command's lvs and macros checks had not judged a routed top since
R44: every run that held them ended for memory. On R57 a run of the two
alone at one job, with nothing else running (R57w, 16:24 to 16:59),
showed where the memory went, in the project's memory watch's log
(available memory and the three largest processes every 20 s; GB here
are 2^30 bytes, as the machine's 47 GB are):

- the command's layout export (one OpenROAD session, 12.5 GB four
  minutes in), then its placement survey (``survey.tsv``, 727 MB) and
  its trace of shapes (``shapes.tsv``, 640 MB, of which 7,990,521 lines
  are instances);
- its VSS grid session (15.2 GB) beside its own process (23.0 to
  29.0 GB): 2.6 GB of the machine's 47 GB were left at 16:44;
- its VDD grid session (up to 17.2 GB) beside its own process (23.0 GB);
- after both grid sessions, its own process alone grew from 25.0 GB to
  46.0 GB in two minutes, and the memory watch ended the run at 16:59
  with under 2.5 GB free. Neither check reported.

The top's 7,990,521 instances were 7,953,068 fillers and 26,099 taps
beside its 11,348 cells and six tiles. The west and east strips hold few
cells (specification section 7.2), and the kit's plain
fillers are one site (``FILLERxp5``) and two sites (``FILLER``) wide,
so the final stage filled about 232,000 um2 of rows, nearly all of it
empty, two sites at a time. The sign-off command's notes for the kit ask
for every row filled and the taps kept, so the rows stay filled; what
was open was the size of the fill.

2 The change
============

Commit aed0593: the final stage (``finish.tcl``) places a level's named
wide spacer first, then the plain fillers as before. The top's Fill
settings name the kit's widest spacer, ``DECAPx10_ASAP7_75t_L`` (22
sites, 1.188 um; no Liberty view, so no timing or power of its own),
and a margin of 1.08 um. A spacer goes into every free stretch of a row
that lies at least the margin from each cell, in the cell's own row and
the rows above and below it; taps, which have no signal pins, may abut
it; hard placement blockages (the clock trunk's) and regions take none.
Signals route on M2 and above, so the router's M1 lies at the cells'
pins, and the margin keeps the spacer's own M1 clear of it; the routing
check judges that spacing afresh. The spacer is of the flavour that the
plain fillers had in the empty rows (L). A trial in a scratch session on
R57's closing database placed 675,403 spacers in 8 s; a first trial
that took no account of the clock trunk's placement blockage put 57 of
them across it, which ``check_placement`` refused.

The Fill settings are a section of their own, read by the final stage
alone, so that the closing stage's stamp did not change. The tile names
no spacer.

3 R58
=====

``make gds-top abstract-tile final-top`` from R57's closing database,
14 threads at the top and 8 at the tile:

- The tile's final stage reran for the changed ``finish.tcl`` and wrote
  the same database byte for byte (MD5 f2694672...); its SPEF, whose
  header carries the time of writing, was not the same file, so the
  tile's views were written again, and came out the same byte for byte
  (LEF and the three Liberty views). The tile's GDS was streamed again
  from the same database, and is a new file.
- The top's final stage: 675,403 spacers and 525,058 plain fillers,
  1,237,914 instances in all (R57: 7,990,521). DEF 169.7 MB (764.2),
  database 400.5 MB (1,898.6), GDS 242.5 MB (722.7). ``check_placement``
  is clean. The final reports are those of R57: +9.4 ps setup at SS,
  +9.9 ps hold at FF, 11,348 cells, 2,934 hold buffers, 8.0% SLVT.

4 The command's checks on R58 in parts
======================================

- R58t, the tile's whole run (``signoff run signoff/iskar_tile.toml -j
  2``), since the top's lvs takes the tile's GDS as checked only with a
  run that passed drc and lvs on that same file: **SIGNOFF PASS**, 28
  checks, 39 minutes at two jobs (excerpt ``r58_tile_signoff.txt``).
- R58l, the top's routing, grid, power and ir checks (four jobs, beside
  R58t and then R58v): grid passes (7 items), power passes (3 items),
  and every ir item passes but the pending row's, which the command
  asks to remove: static drop 3.33 mV (0.48%) on VDD and 3.08 mV
  (0.44%) on VSS, at the 1,815 feed points of the bumps, against 5% by
  the command and 2.4% by the specification; on R52 (R52p) VSS had
  dropped 12.625% before the grid's fix (design review R26). The
  routing check had run 70 minutes in its router checker, with no
  marker in the parts that had reported, when the run was stopped at
  18:43 to leave the machine to the top's whole run, which repeats it;
  so R58l wrote no report, and ``make ir-sum`` had no figure from it.
- R58v, the top's lvs and macros checks (two jobs, beside R58l): every
  item passes but the pending rows', 22 minutes. lvs: the GDS holds
  every wire, via, pin and cell of the database, no n-well lacks a tap,
  no device shape is drawn over a cell, 0 of 381 ports lack their
  label, 0 shorts, 0 of 11,914 nets open. macros: the tiles lie inside
  the die on the grid without overlap, every supply pin reaches the
  grid, and their LEF, Liberty and model agree with the LEF that the
  layout was made with. Its memory: at least 11 GB of the machine free
  throughout, with R58l beside it.

Two of the project's own checks on R58 ran beside the whole run:
``make clock-match`` (R58m, ``r58_clock_match.txt``) passes with R57m's
figures, every tile within 12.4 ps of the top's registers at FF and
8.3 ps at SS; ``make scan-shift-top`` (R58x, ``r58_scan_shift.txt``)
passes, 26 chains and 23,387 scan flops, built and run in 50 s and 278 s
(R57x: 163 s and 526 s, with the fillers in the netlist).

The pending rows for the top's lvs, macros, ir and routing were
removed (the last on the strength of R44's pass and of R58l's partial
run; the whole run judges it).

5 The top's whole run
=====================

A first start, ``make signoff-top TOP_SIGNOFF_JOBS=3`` at 18:43, was
stopped eight minutes in, since it did not record its figures; R58w is
``signoff run signoff/iskar_pme.toml -j 3 --record --out
build/signoff/iskar_pme`` from 18:51, which ``make signoff-top
TOP_SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` now runs, with the top's
record row taken off the pending list.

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
  (0.44%) on VSS, at the 1,815 feed points of the bumps. These figures
  leave the tiles out: R58l ran while R58t was rewriting the tile's
  run folder, and its ir sessions counted 11.5 mW, the top's own cells
  alone; R58r, with R58t's run in place, counts 709 mW (section 6). The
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

R58w passed 25 checks in 79 minutes (excerpt
``r58_top_signoff_partial.txt``): lock, size, structure, design, equiv,
bench, rtl, coverage, gatesim, placement, crossings, grid, macros, lvs,
mutants, parasitics, electrical, slack (30 items, both modes at the
three corners), corners, power, constrained, clocks, exceptions, sdc
and ir; frozen, rebuilt and antenna do not apply. Its routing check was
then in its router checker's first tiling, and its drc check had run
220 of its 951 windows in an hour, since at three jobs only a few
windows ran at a time; at that pace the drc check alone would have
needed about three hours more, past the session's end. It was stopped at 20:10, before it
wrote its report or recorded its figures, and routing, drc and ir ran
again in a run of their own at twelve jobs (R58r, section 6). The least
memory free in R58w was 16.5 GB.

Flat timing from R58w's exports and extractions, with the tile's of
R58t (R58f, ``r58_flat_timing.txt``, beside R58r): every mode and
corner passes with R57f's figures, func setup +8.0 ps at SS and hold
+8.1 ps at FF, shift setup +76.0 ps and hold +8.1 ps; the same 20 worst
hold paths, none from an input port.

6 Routing, drc and ir alone
===========================

R58r, ``signoff run signoff/iskar_pme.toml -j 12 --only
routing,drc,ir --out build/signoff/pme_layout_r58r`` from 20:10 to
21:38, with at least 17.6 GB of the machine free (excerpt
``r58_top_routing_drc_ir.txt``): all three pass.

- drc, 59 minutes: the GDS holds every wire, via, pin and cell of the
  database; the deck's 258 rules on 951 of the die's 4,753 windows
  leave no judged marker; 1,545,264 markers lie in the 19 rules that
  stock blocks break too, as on R57 (R57d), and are not judged. The
  windows ran about twenty a minute at twelve jobs.
- ir, 58 minutes: 1.777% (12.4 mV) on VDD at ``u_tile_1`` and 1.769% on
  VSS at ``u_tile_0``, against the top's 2.4%, with 709 mW in all (the
  six tiles at R58t's figure and the top's own cells). ``make ir-sum``
  with this report and R58t's: 0.439% + 1.777% = 2.216%, at most 3%:
  pass.
- routing, 88 minutes, its router checker's pieces waiting while the
  drc windows held the jobs: 0 of 11,912 signal nets open, 0 shorts, 0
  violations, no net above M7, no signal wire on M1 (wire length on M1
  0.0 um), so no signal wire lies near a spacer's own M1.

So every check of the command has passed on R58's top, in R58v, R58w
and R58r, but not in one whole run, and the top's figures are not yet
recorded in ``runs/signoff.csv``.

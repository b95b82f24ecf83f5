.. ----------------------------------------------------------------
.. r59_signoff.rst    R59: the top's whole sign-off run, the own
..                    steps of make signoff, and the tile at the
..                    release bars
.. ----------------------------------------------------------------

=====================================================================
R59 and R60: the top's whole sign-off runs and make signoff's steps
=====================================================================

1 What was judged
=================

Nothing was built for these runs: both levels are R58's (the top) and
R58t's (the tile), built by make with the flow of commit aed0593, and
every stage of both levels was found up to date by make at the start
(``make gds-top final-top abstract-tile gds-tile final-tile``: nothing
to be done). Every check of the sign-off command had passed on R58's
top, but in three runs (R58v, R58w and R58r, see
``r58_wide_spacers.rst``), so the top was not signed off and
``runs/signoff.csv`` held none of its figures.

2 The top's whole run
=====================

R59 is ``make signoff-top TOP_SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``,
that is ``signoff run signoff/iskar_pme.toml -j 8 --record --out
build/signoff/iskar_pme``, from 22:23 to 00:17 (115 minutes), with the
tile's whole run R58t in its folder (excerpt ``r59_top_signoff.txt``,
the whole output). It says **SIGNOFF PASS**: 29 checks pass, and frozen,
antenna, rebuilt, faults and record do not apply (record: the 17 figures
were written to ``runs/signoff.csv``, not compared, since the file held
none of the top's).

- Slack: 30 of 30 items, setup +9.4 ps at SS (``s_axis_tdata[107]`` to
  the skid register) and hold +9.9 ps at FF (the load bus's valid
  register to the tile reset register's scan input), in both modes; the
  same figures as the final reports of R57 and R58.
- Clocks: every port register within 16.6 ps of the registers' mean at
  SS, 14.9 ps at TT and 15.3 ps at FF (44.4 ps allowed).
- ir: 1.777% on VDD and 1.769% on VSS (2.4% allowed), with 708.5 mW in
  all, the figures of R58r.
- drc (94 minutes to its end): the GDS holds every wire, via, pin and
  cell of the database; the deck's 258 rules on 951 of the die's 4,753
  windows leave no judged marker; 1,545,264 markers lie in the 19 rules
  that stock blocks break too, and are not judged, as in R57d and R58r.
- routing (114 minutes to its end): 0 of 11,912 signal nets open, 0
  shorts, 0 violations, no net above M7.
- lvs and macros: 0 of 11,914 nets open, 0 shorts, every one of the 381
  ports labelled, no n-well without a tap, the GDS holding the
  database.
- bench, gatesim, coverage and mutants as in R58w: the bench's runs on
  the RTL and 24 of 24 gatesim items on the synthesised and final
  netlists; the mutants check's survivors are control mutants 91, 95,
  102, 107 and 110, listed in the verification document.

Memory: the project's memory watch logged the available memory every
20 s. The command's own process peaked at 29.2 GB while it cut the drc
windows (22:41), and the least free was 4.6 GB at that moment, with an
11.6 GB OpenROAD session of the tile's ECO stage running beside it
(section 5); the command's own ir session held 11.2 GB (23:04).
Without that tile session about 16 GB (4.6 + 11.6) would have been free
at the peak, so ``TOP_SIGNOFF_JOBS`` now defaults to eight (it was one),
with the machine left to the top's run.

3 The own steps of make signoff (R59c)
======================================

``make signoff`` runs the two levels' whole runs and then its own steps.
Each own step was run by make with the final databases, as ``make
signoff`` passes them (excerpt ``r59_own_checks.txt``); all pass:

=====================  =================================================  ========
Step                   Result                                             Time
=====================  =================================================  ========
check-floorplan        tile: every item, 4 chains of 895, 895, 895, 893   17 s
check-floorplan-top    top: every item, 2 chains of 960 and 959           13 s
four-state-reset       2 resets, 73 cycles checked for X                  54 s
merge-equiv            proof by k-induction                               1 s
scan-shift-tile        4 chains, lengths 895 895 895 893                  43 s
clock-match            every tile within 12.4 ps at FF, 8.3 ps at SS      54 s
flat-timing            R59's and R58t's exports: func +8.0 / +8.1 ps,     22 min
                       shift +76.0 / +8.1 ps (setup SS / hold FF)
ir-sum                 0.439% + 1.777% = 2.216%, at most 3%               1 s
scan-shift-top         R58x on the same final netlists: 26 chains, pass   --
=====================  =================================================  ========

The first seven ran beside R59 (22:25 to 22:28); flat-timing and ir-sum
ran after it, from its report and exports. ``make ir-sum`` with its
default, the top's whole run, passes, so the ir_sum pending row is
removed, and the pending list holds no row at either level.

The steps ran one by one, not in one ``make signoff``, which has still
not run whole: its tile and top runs alone take about 40 and 115
minutes.

4 The tile at the release bars (R59t)
=====================================

Neither whole run of this project had used ``--release``, the release
bars, under which nothing may be open. R59t is ``signoff run
signoff/iskar_tile.toml --release -j 4 --out build/signoff/tile_release``
on the tile of R58t, 00:19 to 00:50 (excerpt ``r59_tile_release.txt``):
**SIGNOFF PASS**, 28 checks, the same checks and item counts as R58t.
Its record check compares the run's 15 figures with the tile's rows of
``runs/signoff.csv``, which were then those of run R22, and finds each
within its tolerance (synthesised cells 36,197 against 36,422 recorded,
within 728; setup slack 10.2 ps against 12.1 ps, within 17.8 ps).
``--record`` is refused at the release bars, so R59u, ``signoff run
signoff/iskar_tile.toml --record -j 4 --out build/signoff/tile_record``
on the same tile (01:03 to 01:26, excerpt ``r59_tile_record.txt``),
wrote the tile's current figures in their place: **SIGNOFF PASS**, 27
checks, record not compared. The top has not been run at the release
bars.

5 The ECO stages' shared procedures (R59e)
==========================================

The closing ECO (``close.tcl``) repeated about 80 lines of the ECO
stage (``eco.tcl``): the extraction that copies the routed wires aside
and puts them back, and a round's reroute (note each cell's placement
and connections, legalise the changed cells with the others locked,
take the wires of the changed nets out, end the incremental global
route, count the nets left to route, count the router markers). These
are now procedures in ``flow/reroute.tcl``, which both stages source
and stamp at both levels; each stage keeps its own ``placement``
procedure (the ECO stage counts a new master as a change, the closing
ECO a new footprint, so that a threshold-voltage swap keeps its wires)
and its own ``read_timing``. The order of every command that changes
the database is unchanged.

R59e is the four stages rerun with it:

- the tile's ECO and closing stages, first in a scratch build folder
  from copies of its route stage's database and SPEF (22:28 to 23:04),
  then by make in the build folder (23:05 to 23:50), at eight threads:
  ``6_eco.odb`` and ``6_close.odb`` are the same bytes as before, the
  SPEF the same but for its date line, and the final stage did not
  rerun;
- the top's ECO and closing stages by make in the build folder at
  fourteen threads (00:18 to 01:35), with R58's files kept aside: the
  same log lines round by round (changed nets, wires removed, nets to
  route, router violations, misses), the same DEF written by each stage
  (the closing stage's written from both databases), the same SPEFs but
  for their date lines, the same closing timing report, no router
  marker and the same number of route guides in the closing database;
  but the ECO database differs from R58's in 6,040 bytes and the
  closing database in 6,696, none of them in what the DEF holds. The
  top's databases are thus not byte-reproducible at fourteen threads
  with these procedures; whether the earlier scripts would have
  reproduced R58's bytes was not tried.

Since the final stage stamps the closing database's content, make then
reran the top's final stage and streamed its GDS again (R60, section 6),
and the top's whole run is needed again on those files.

A first start of ``make scan-shift-top`` beside the rerun (00:39) was
stopped at once by its process ids, since it waited on the build
folder's lock to run the top's ECO stage a second time; it had changed
nothing.

6 R60 and the top at the release bars
=====================================

R60 is the top's final stage, reports and GDS rerun by make (01:37 to
01:46) from R59e's closing database. The final DEF, the final netlist,
the final SPEF but for its date line and every final report
(``final_timing_SS.txt``, ``final_timing_FF.txt``, the register
latencies, the paths) are the same as R58's; the database differs from
R58's, and the GDS differs in 1,552 bytes of its 242,524,764. R58's
files are kept aside in the cache, not in the build folder.

``make scan-shift-top`` on R60's final netlists with six tiles of R58t
(R60x, 01:47 to 01:54, excerpt ``r60_scan_shift.txt``): 26 chains, 23,387
scan flops, pass, the same chains as R58x.

``make ci`` in a fresh clone of commit f665895 with an empty HOME
(01:36 to 01:58, beside R60s): CI PASS.

``make clock-match`` on R60's final database (R60m, excerpt
``r60_clock_match.txt``): every tile within 12.4 ps at FF and 8.3 ps at
SS, as in R58m.

R60s is ``make signoff-top SIGNOFF_ARGS=--release``, that is
``signoff run signoff/iskar_pme.toml -j 8 --release --out
build/signoff/iskar_pme`` (the new default of eight jobs), with six
tiles of R58t, from 01:46 to 03:48, 122 minutes (excerpt
``r60_top_release.txt``): **SIGNOFF PASS**, 30 checks, with the
figures of R59 (setup +9.4 ps at SS and hold +9.9 ps at FF in both
modes, port registers within 16.6 ps of the mean, IR drop 1.777% and
1.769%, drc with no judged marker, routing and lvs with no open net
and no short); its record check finds the run's 17 figures within their
tolerances of the top's rows that R59 wrote. The machine kept at least
15.2 GB free, with a CI run in a clone beside the run's first twelve
minutes.
Its exported netlists are the same as R59's, and its three SPEFs the
same but for their date lines.

``make flat-timing`` from R60s's exports, taken while it ran its drc
check, and R58t's (R60f, 03:03 to 03:23, excerpt
``r60_flat_timing.txt``): every mode and corner passes with R59c's
figures. ``make ir-sum`` on R58t's and R60s's reports: 0.439% + 1.777% =
2.216%, at most 3%: pass.

.. ----------------------------------------------------------------
.. r31_top_rebuild.rst    Top sign-off attempt, tile ECO rounds, top rebuild
.. ----------------------------------------------------------------

==============================================================
R31 to R36, top sign-off attempt, tile ECO rounds, top rebuild
==============================================================

1 Top sign-off run on the final top of R29, R31
===============================================

``signoff run signoff/iskar_pme.toml -j 8`` on the top's final database
of run R29 with the tile views of R22, started at 04:32. The run was
ended at 05:49 by the machine's out-of-memory killer: the command's own
process had grown to 29 GB once the placement check had reported,
beside a 14 GB OpenROAD session, the tile's sign-off run of R35 (4.5 GB)
and the top's placement of R33 (kernel log: "Out of memory: Killed
process 32561 (python3)"). The checks that had reported by then:

==========  ==========================================================
Check       Result
==========  ==========================================================
lock        pass
size        pass (the tiles' cells not counted)
structure   pass, 7 of 7 items (the east beat's 21 zero bits listed)
equiv       pass, 6 of 6 items, compared with scan_en = 0
design      pass
rtl         pass
bench       not counted: the RTL of the busy return was edited in the
            checkout at 04:37 while this run was reading it (commit
            8ff739b); R34 ran the RTL checks again on that commit
gatesim     pass, 22 of 22 items
coverage    not counted, as bench
mutants     not counted, as bench
placement   pass, 4 of 4 items (70 minutes)
==========  ==========================================================

Crossings, routing, DRC, LVS, grid, IR drop, power, timing and the rest
did not report. The whole run needs more memory than this machine has
free while a flow runs beside it; from R31 on, the top's sign-off checks
run one at a time, each under ``--only`` with its own output folder,
while nothing else large runs (section 6).

2 Tile ECO stage in two rounds, R32
===================================

The tile from its routed database of R22 through the ECO stage of commit
3be929e, which repeats its round while the extraction after it finds a
slew, capacitance or hold miss. Round 1 (slew, capacitance, setup and
hold repair) changed 185 nets and left one slew miss; round 2 (slew and
capacitance at a 20% margin, and hold) inserted 44 buffers in 60 nets
and changed 90, and left two: ``wire8073/A`` at 332.2 ps and
``place3639/A`` at 323.2 ps at SS against 320 ps. Repair warns that it
has no parasitic estimate of its own after the extraction is read
(EST-0027) and sizes its buffers on wire-load models, so it cannot see
the routed detours that make these slews (net8327 has 39.6 fF of wire,
about 230 um, for a span of 85 um). Neither round left a router marker.
The stage took 38 minutes on 8 threads.

===============================  ===================
Figure (final reports)           R32
===============================  ===================
Setup WNS at SS                  +13.1 ps
Hold WNS at FF                   +7.8 ps
Cells without taps               41,022
Hold buffers                     1,709
Utilization with taps            54.8%
SLVT share                       9.4%
SRAM clock leads at FF           60.1 to 76.2 ps
Register latency FF / SS         231.6 / 360.8 ps
===============================  ===================

The Liberty views of the tile changed against R22 (the area line and
the arcs' last digits), so every later stage of the top ran again.

3 Tile sign-off run on R32, R35
===============================

``signoff run signoff/iskar_tile.toml -j 4`` on the database of R32:
SIGNOFF OPEN, 27 checks pass, electrical open. The slew check fails in
each mode at each corner: at SS on ``wire8073/A`` (0.3322 ns) and
``place3639/A`` (0.3232 ns), at TT and FF on ``wire8073/A`` alone
(0.325 and 0.3232 ns). Slack passes (setup +13.1 ps at SS, hold +7.8 ps
at FF), DRC passes on the 77 windows that the deck drew, IR drop
0.448% (3.13 mV), power 116.2 mW at TT. The run took 44 minutes.

4 RTL checks of the third busy stage, R34
=========================================

``signoff run signoff/iskar_pme.toml --only lock,design,bench,coverage,mutants``
on commit 8ff739b: design, bench (14 of 14 items), coverage and mutants
pass; the lock was not compared in that run's folder, which lies outside
the project's checkout (the lock check of R31 and of CI compares it).
The workload figure is 156.7 pixels per 1,000 cycles. The six surviving
mutants are those of R31, listed with their reasons in the verification
document.

5 Top rebuilt on the third busy stage and the tile of R32, R33
==============================================================

The top from synthesis, RTL of commit 8ff739b, tile views of R32,
14 threads.

- Synthesis: 4,209 cells, 1,760 flip-flops.
- A first placement without a region (R33a) reached -217.0 ps: the
  middle and west stages of the busy return both went by the tiles
  again, and the wire to the decoder stayed in one piece (-215.3 ps from
  ``u_busy.busy_seen[5]``). It was stopped during its trial global
  route.
- A region over the whole west strip for the west stage and the claims
  (12 registers) held the placer, but legalisation, which keeps every
  other cell out of a region, had not ended after 15 minutes, and the
  run was stopped.
- With a 40 x 40 um region by the decoder's framing registers
  (commit 9155024), placement reached -140.9 ps WNS and
  -1,166.9 ps TNS at SS on the ideal clock, 7,616 cells, 48.7%
  utilization, 1.7% SLVT. The worst paths are now on the load bus,
  ``u_load_bus.west_data`` to ``g_channel[1].spine_data`` through a
  weak inverter and three repeaters; the busy return no longer shows
  among them. The trial global route found no overflow. The floorplan
  check passes every item on this placement.
- Clock tree: -85.6 ps setup, +4.3 ps hold, 2,005 hold buffers; the
  tiles' leads at FF were 261.9 to 267.4 ps against the 286.6 ps built
  for (231.6 + 55), and 428.6 to 433.9 ps at SS against 415.8, centred
  between the corners. Worst path: the reset synchroniser's second
  stage to ``u_reset.tile_reset_n[5]``.
- Global route: no overflow, -74.5 ps setup and -14.5 ps hold on its
  wires; tile leads 274.1 to 290.2 ps at FF (R26: 100.5 to 235.9 ps).
- Detailed route: no router marker at its end; from its 30th
  optimisation iteration to past its 41st one marker remained. Extracted: -62.6 ps setup (TNS -2.53 ns), -35.5 ps
  hold (TNS -1.79 ns); worst paths from ``s_axis_tdata`` to the skid
  registers and on the load bus.
- ECO, two rounds (eco.tcl of 3be929e): round 1 changed 1,688 nets and
  left 41 slew, capacitance or hold misses; round 2 changed 256 nets
  and left 22; no router marker in either.
- Final, extracted:

  ===============================  ==============================
  Figure                           R33
  ===============================  ==============================
  Setup WNS / TNS at SS            -31.1 ps / -187.0 ps
  Hold WNS / TNS at FF             -1.3 ps / -1.3 ps
  Cells without taps               12,165
  Hold buffers                     2,620
  Utilization with taps            48.8%
  SLVT share                       10.2%
  Slew pins over 320 ps            21 (worst ``_5223_/A``, 350 ps)
  Tile leads at FF / SS            272.6 to 313.8 / 436.9 to 488.8 ps
  Top register latency FF / SS     481.2 / 717.5 ps (mean)
  ===============================  ==============================

  The worst setup paths are wire paths: ``u_load_bus.west_data[69]``
  to ``g_channel[1].spine_data[69]`` (-31.1 ps) and ``s_axis_tdata``
  to the skid registers (-21.2 ps). Against the tiles' own latency
  (231.6 ps at FF, 360.8 at SS) the tiles are now clocked 41 to 82 ps
  before the top's registers at FF and 76 to 128 ps at SS: the
  allowance of 55 ps overshot on these wires, and design review R17
  and R7 stay open in the other direction.

6 ECO round three on a scratch copy of the tile, R36
====================================================

The ECO stage of commit 4d5b3c4 adds a third round, which puts a buffer
(BUFx12f) halfway between the driver and each load pin that the
extraction still finds over its slew limit. It was run alone on a copy
of the tile's ECO database and SPEF of R32, in a scratch folder, on 4
threads: it split the nets of ``wire8073/A`` and ``place3639/A``
(four nets to route), the detailed route left no marker, and on the new
extraction the stage's own check found no slew, capacitance or hold
miss, with setup +14.0 ps at SS and hold +7.8 ps at FF. It took 25
minutes, nearly all of it in the detailed router. This copy was not
taken further: the tile's stage itself runs the three rounds when make
next builds it, and the sign-off command has not judged the result.

7 Own checks after R31
======================

- R31b, ``signoff run signoff/iskar_pme.toml --only routing -j 1``
  on R29: the check's five items pass; it took 2 hours 45 minutes,
  running the router's checker strip by strip over the die. The run
  failed only on the stale pending row of routing, which was removed.
- Flat timing (``make flat-timing`` with the flow's final netlists and
  SPEFs of the top of R29 and the tile of R22): func SS setup -546.5 ps
  (TNS -28.2 ns), shift SS setup +190.1 ps, shift FF hold -24.2 ps (169
  endpoints), and func FF hold no result: its session was ended by the
  out-of-memory killer at 14 GB, and the script reported it as a
  failure. The verdict is FLAT-TIMING FAIL. The rebuilt top of R33 has
  not been timed flat.
- Four-state reset simulation on the RTL of 8ff739b: pass (two resets,
  73 cycles checked).
- ``make ci`` in a fresh clone of commit 4d5b3c4: CI PASS.
- Scan shift simulation (``make scan-shift LEVEL=iskar_pme``) on the
  final netlists of the top of R33 and the tile of R32: 26 chains, 24 of
  the tiles (895, 895, 895, 893 each) and 881 and 879 of the top, 23,228
  scan flops, SCAN PASS.

8 Pictures
==========

Written by make from the DEFs (flow/image.py): the placed top of R33
(``figures/top_place_r33.png``) and its final database
(``figures/top_final_r33.png``).

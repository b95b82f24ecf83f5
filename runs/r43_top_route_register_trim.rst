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
  from the register that the SDC picks as nearest the mean arrival, here
  ``u_merge.east_data[41]`` at 420.0 ps at FF, and the skid register's
  clock came 73.9 ps after it. The report picked it before it read the
  extraction (section 5); on the extracted wires the mean is 490.3 ps. The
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

5 The top's ECO stage with the register trim, R44
=================================================

``make gds-top final-top`` at commit c9edc25 (14 threads) reran the
top's ECO stage on the routed database of R43, with the register trim
ahead of the lead trim, then the final stage and the GDS. The ECO stage
took 2 h 40 min, most of it in round 2's reroute of 2,056 nets, whose
detailed route spent an hour in its last passes on 15 to 38 markers and
ended with none.

- Register trim: 111 tree cells edited (109 delay buffers in, 51 out);
  the registers went from 54.4 ps (FF) and 79.0 ps (SS) off their mean
  to 27.7 and 25.4 ps, read before the reroute.
- Lead trim: the tiles' leads were 41.2 to 84.5 ps long and took 3 to 7
  buffers (R43: 5 to 9), to within 6.4 ps.
- Rounds: round 1 changed 1,322 nets and left 219 slew, capacitance or
  hold misses on the extracted wires (R43: 3); round 2 put in 803 hold
  buffers (round 1: 374) and left 2; round 3 had nothing to split.
- End of the ECO stage, both corners in one session: setup -105.3 ps at
  SS (TNS -4,872 ps), hold -9.6 ps at FF, 12,673 cells, 3,123 hold
  buffers, 7.8% SLVT. The worst setup paths are the west inputs
  ``s_axis_tdata[200:210]`` to ``u_skid.beat_data``, each through up to
  five hold buffers that rounds 1 and 2 put in.
- Register spread on the ECO stage's database and extraction
  (``scripts/register_spread.tcl``, both corners in one session), against
  the same measure on R43's final database:

  ======  ==========================  ==========================
  Corner  R43 final                   R44 after the ECO stage
  ======  ==========================  ==========================
  SS      660.0 to 784.0 ps, mean     770.0 to 839.2 ps, mean
          731.2; skid -66.1 to -30.5  791.9; skid -21.9 to +12.7,
          from it, east -71.2 to      from it, east -16.3 to
          +44.4                       +21.0
  FF      442.7 to 517.3 ps, mean     498.4 to 559.8 ps, mean
          490.3; skid -29.9 to -12.1  525.8; skid -7.1 to +16.1,
          east -47.6 to +10.9         east -22.2 to -1.9
  ======  ==========================  ==========================

  The port registers (the skid's and the east beat's) thus lie within
  22.2 ps of the mean on R44, where R43 had them up to 71.2 ps off; the
  sign-off command's clocks check has not yet judged it.

- Final, one corner a session (``make final-top``, ``report.tcl`` as
  committed): setup -89.8 ps at SS (TNS -2,673.8 ps), all on the west
  inputs to ``u_skid.beat_data``; hold -9.6 ps at FF (TNS -14.1 ps, two
  endpoints: ``u_decoder.payload_target[3]`` to ``dispatch_data[3]`` and
  ``u_skid.beat_data[129]`` to ``u_load_bus.west_data[49]``); the west
  inputs' hold now passes (``s_axis_tvalid`` +0.9 ps). Mean register
  latency 790.6 ps at SS. Against R43: setup 38.0 ps worse, hold 23.5 ps
  better.

Two causes of the setup loss were found in the logs and scripts:

- The trim's buffers go in at their tree cell's place, up to eight on
  one spot, and the round's legalisation may move them by up to 160 x
  240 um (``legalize_reach``). The new clock wires then differ from
  what the trim read, and the first reroute found 219 misses, mostly
  hold, which round 2 mended with 803 hold buffers, many on the west
  input paths.
- The ECO stage and the final report read the SDC before the extracted
  parasitics, so the register nearest the mean, from which the port
  budgets count, is picked on no wires at all. In R43's final report it
  was ``u_merge.east_data[41]``, clocked at 420.0 ps at FF in the hold
  path against a mean of 490.3 ps, which made the west inputs' hold
  read -33.1 ps. A trial of ``report.tcl`` that read the extraction
  before the SDC (and again after it) wrote R44's summary at SS (setup
  -62.8 ps, hold +14.7 ps at SS) and then stopped with a Tcl error
  (``invalid command name "%.1f"`` at its last line) that has not been
  traced, so the script was left as it was. The ECO stage has the same
  order; it reads the SDC once, and OpenSTA cannot replace a reference
  pin later.

The command's timing checks on R44 (run R44s: ``signoff run
signoff/iskar_pme.toml --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 1
--out build/signoff/pme_r44_timing``) ran alone on the machine for 101
minutes (excerpt: ``runs/r44_top_timing.txt``):

===========  =========================================================
Check        Result on R44
===========  =========================================================
clocks       every item passes, port_skew at every corner among them:
             the skid's and the east beat's registers lie -21.9 to
             +21.0 ps from the mean at SS, -18.3 to +14.9 ps at TT and
             -22.2 to +16.1 ps at FF (R38 on R33: up to 92.6 ps). It
             failed only on its stale pending row, now removed.
electrical   every item passes (R38: 21 tie-cell slews); it failed only
             on its stale pending row, now removed.
slack        open: setup/func/SS -62.8 ps, ``s_axis_tdata[202]`` to
             ``u_skid.beat_data[202]``, 50 of 5,110 endpoints, -0.906 ns
             in all; hold/func and hold/shift -9.6 ps at FF (two
             endpoints) and -0.7 ps at TT (one),
             ``u_decoder.payload_target[3]`` to ``dispatch_data[3]``,
             its scan input; the other 25 items pass.
others       pass: parasitics, corners, sdc, constrained and exceptions
===========  =========================================================

The reference register of the port budgets is
``u_load_bus.west_data[132]`` at 791.9 ps at SS, the mean. The flow's
final report, which picks its reference before it reads the
extraction, reads -89.8 ps on the same input path.

6 Scan shift on R43's final netlists
====================================

``make scan-shift LEVEL=iskar_pme`` on the copy of R43's files (the
top's final database and the tile's of R37, written out as netlists)
shifted a pattern through every chain: SCAN PASS, 26 chains (24 of the
tiles, of 895 and 893 flops, and the top's two of 881 and 879), 23,228
scan flops, none without scan. The cross-check against the placement
stage's chain report did not run, since the top's place-stage log of
R42 is the one overwritten by a stopped start (see R42); the check said
so and went on with the netlist's own chains.

7 Flat timing on R44, R44f
==========================

``make flat-timing`` with the flow's own final files in place of the
sign-off runs' (``FLAT_TOP_NETLIST``, ``FLAT_TILE_NETLIST`` and both
SPEFs set to ``build/iskar_pme/7_final.*`` and ``build/iskar_tile/7_final.*``,
one extraction for both corners), on R44 with the tile of R37, two
threads, beside the command's timing run:

=====  ======  ======  ===========  =============  ==========  ======
Mode   Corner  Check   WNS (ps)     TNS (ps)       Endpoints   Result
=====  ======  ======  ===========  =============  ==========  ======
func   SS      setup   -39.6        -202.7         16          fail
func   FF      hold    -20.5        -2,228.8       308         fail
shift  SS      setup   +228.9       0.0            0           pass
shift  FF      hold    -14.5        -790.8         166         fail
=====  ======  ======  ===========  =============  ==========  ======

Worst setup: ``u_tile_1/u_readout.res_depth[0]`` to
``u_merge.g_channel[0].data_q[0]`` (-39.6 ps, design review R21), then
``u_load_bus.west_data`` to ``u_load_bus.g_channel[1].spine_data``
(-21.1 ps and up). The west inputs, which the top's own final report
finds at -89.8 ps, do not fail setup here. Worst hold: the west inputs
``s_axis_tvalid`` and ``s_axis_tdata`` to the skid's registers (-20.5
ps and up). The flat session's SDC counts the port budgets from the
register nearest the mean of every register, the tiles' own among them,
so its input figures differ from the top's alone.

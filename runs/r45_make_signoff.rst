.. ----------------------------------------------------------------
.. r45_make_signoff.rst    make signoff on the cached stages, the top's
..                         checks in parts, and the rebuild with the
..                         tile result registers
.. ----------------------------------------------------------------

=====================================================================
R45 and R46, make signoff whole, and the rebuild after the RTL change
=====================================================================

1 make signoff, R45
===================

``make signoff THREADS=8`` at commit 3bb683c, in a build folder whose
stages were those of R37 (tile) and R44 (top): every stage's stamp
matched its inputs' content, so no flow stage ran, and the target went
straight to the sign-off command on each level and then to the
project's own checks. It ran from 01:36 to 04:36 (3 h 0 min), with
the top's command at one job (``TOP_SIGNOFF_JOBS``). Its largest
process held 29.7 GB.

====================  ================================================================
Step                  Result
====================  ================================================================
signoff-tile          **SIGNOFF PASS**, 28 checks passed (DRC, LVS, routing, grid,
                      IR drop 0.447%, slack, clocks, electrical, power, gatesim,
                      mutants and the rest), 29 min at 8 jobs
signoff-top           ended by the kernel's out-of-memory killer after 1 h 46 min;
                      passed until then: lock, size, structure, design, equiv, rtl,
                      placement, coverage (antenna, rebuilt, frozen N/A)
check-floorplan       pass (final tile)
check-floorplan-top   pass, every item (final top of R44)
flat-timing           FAIL: func SS setup -39.6 ps, 16 endpoints (tile 1 to channel
                      0's merge registers), on the command's own SS extraction of
                      both levels; func and shift hold at FF not timed, since the
                      top's run was ended before it wrote its FF extraction; shift
                      SS setup +228.9 ps
ir-sum                FAIL: the top's figure is missing (tile 0.447%)
scan-shift-tile       SCAN PASS, 4 chains of 895, 895, 895 and 893
scan-shift-top        SCAN PASS, 26 chains, 23,228 scan flops; the cross-check
                      against the flow's chain report did not run (the top's
                      place-stage log of R42 no longer holds it)
four-state-reset      FOUR-STATE PASS, 2 resets, 73 cycles checked
====================  ================================================================

The flat timing's func SS figure equals run R44f's on the flow's own
extraction (-39.6 ps): the two extractions give the same worst slack there.

2 Why the top's whole run was ended
===================================

A memory trace every 30 s (``free`` and the three largest processes)
ran beside it. The routing check wrote its shape table
(``routing/shapes.tsv``, 631 MB for the flat top with its six tiles) at
03:26; the command's own process then grew from 11 to 28.6 GB while it
read it, and held 25 to 29 GB from 03:36 on. The check's first router
session (``routing/tile17.tcl``) then grew from 6 GB at 03:41 to 19.7 GB
at 03:51, when 48.1 GB of the machine's 48 were in use. The kernel
ended the top's placement stage of R46 first (1.5 GB, which had been
given the higher kill score), and then the command's process (28.8 GB)
at 03:52. Without the placement stage the two would have stood at
about 46.6 GB, within 1 GB of the machine. The command's routing check
therefore cannot be expected to finish on the flat top on this machine
even alone; run R31b, on the smaller top of R29, did finish it alone
in 2 h 45 min.

3 The top's remaining checks in parts, R45d
===========================================

``signoff run signoff/iskar_pme.toml --only drc,lvs,macros -j 1 --out
build/signoff/pme_r44_decks`` on R44's final files, from 04:04. It
writes the same shape table and grid sessions first (the grid's supply
sessions took 12 to 14 GB beside the command's 23 GB).

The run was ended at 05:08 by the out-of-memory killer, when the
command's own process had grown from 28 to 48.7 GB in two minutes while
the DRC deck's windows reported (the top's placement stage of R46,
3.7 GB, given the higher kill score, was ended first; the command's
process alone was then more than the machine holds). None of the three
checks gave a verdict. What the deck had written by then:

- It ran on the top's flat GDS window by window; windows 0, 1 and 2
  had finished, all in the spine between the tile rows, from x = 317
  to 359 um (window 0 over the mouth of pin channel 0), with 1,695,
  1,063 and 894 markers.
- By rule: V5.M6.AUX.2 1,920, M4.S.5 450, V4.M5.AUX.2 432, V2.M3.AUX.2
  216, M5.S.5 194, V6.M7.AUX.2 144, LIG.S.4-5 127, an unnamed rule 130,
  V1.S.4 19, and 12 in six others. The tile's passing run of R45 shows
  23,430 markers in its 77 windows, in rules that stock blocks break too
  and that the command leaves unjudged; its windows hold every rule
  seen here except the three on the layers that only the top routes:
  V5.M6.AUX.2, M5.S.5 and V6.M7.AUX.2. Whether the command counts those
  three as stock has not been seen.
- One marker of V5.M6.AUX.2 read back from the window: a V5 cut of
  24 x 32 nm under a horizontal M6 signal wire 32 nm wide, with the
  via's M6 pad of 46 x 32 nm. Each of the grid's via stacks from M2 to
  M5 stands twice at the same place in the top's GDS (two instances of
  the same via cell); the geometry is the same either way.

The power and IR checks alone, R45p
-----------------------------------

``signoff run signoff/iskar_pme.toml --only power,ir -j 1 --out
build/signoff/pme_r44_power``, from a checkout of 3bb683c (the RTL of
R44, since the power check simulates the bench for its activity), from
05:22. The power check's own items pass on the routed top (3 of 4; the
fourth is the stale pending row, since removed), with each tile counted
at the 116.2 mW of its own run; the per-instance table
(``power/instances.tsv``, 416 MB) was read with the command's process
at 12.5 GB. The ir check's analysis of VDD (38 minutes, its session at
17 to 18 GB) ended with the analyser's own report (``ir/VDD.log``):
worst drop 155 mV, 22.19% of 0.70 V, and 23.7 mV on average; 186,618
of the VDD nodes in ``ir/VDD.voltage.csv`` lie below 0.60 V (for
example the top row of pin channel 0, x = 320 um, y = 482 um, at
0.571 V). The analysis of VSS had not started when the run was stopped,
so the check gave no verdict; on VDD alone the drop is far over the
specification's 2.4% for the top.

4 The rebuild, R46
==================

The flow and RTL changes of this session, in a build folder of its own
(the tile's stages copied from R37):

- Tile: the ECO stage reran, since ``flow/eco.tcl`` changed (SDC read
  after the extraction, hold repair in the third round). Its result is
  the same database: the ECO DEF, the final DEF, the netlist, the LEF,
  the three Liberty views and the register latency reports are equal
  byte for byte to R37's (the GDS and SPEF differ only in their
  headers' dates), three rounds, +14.0 ps setup at SS, +7.8 ps hold at
  FF extracted, 1,709 hold buffers. The tile's reference register was
  the same either way.
- Top: synthesis of the tile result registers (commit d7bca3a) gives
  4,589 cells and 1,919 flip-flops (R44's: 4,209 and 1,760).
  Placement was ended three times by the out-of-memory killer beside
  the command's runs of R45 and R45d (it had the higher kill score).

- Top placement (``flow/place.tcl``, 14 threads; the fourth attempt,
  beside the command's power and IR checks): 13,925 cells, 3,243.7 um2,
  WNS -673.5 ps and TNS -15,907.9 ps at SS after the stage's repair,
  against R42's 7,611 cells and -138.0 ps. The database, read back: the
  246 tile result registers lay at the east edge (x = 898 to 961 um),
  not by their tiles' pins (x = 312 to 644 um), since global placement
  weighs wire length and a register between one pin and one net may lie
  anywhere between them. The worst paths were the scan ports of tiles 0
  and 1 (``scan_in[7]`` to ``u_tile_1``: -673.5 ps), whose wire buffers
  had been legalised into the east strip, 320 um off their route. The
  stage's trial global route then ran its overflow iterations for 34
  minutes, and the run was stopped; its database is kept outside the
  build folder.
- A first fix moved the registers in ``place.tcl``; since that file
  serves both levels, make reran the tile's placement stage too (its
  stamp hashes the file), and that run was stopped at once and the
  change reverted. The fix now stands in the top's own placement repair
  stage (``place_repair.tcl``, setting ``pinned_registers``): each
  register moves next to the block pin in its input cone, after the
  buffers that placement's repair put between them for the old place
  are taken out.
- Trial of that stage on R46's placed database (R46t, 8 threads, in a
  scratch folder): it moved all 246 registers and took out 1,705
  buffers; the fresh estimate then read -2,519.8 ps before the stage's
  repair passes.

  In the stage's first pass, electrical repair inserted 6,254 buffers in
  1,966 nets (1,957 long wires, 985 slew misses), and setup repair
  ended at -400.4 ps (TNS -7,438.9 ps, 223 endpoints), the worst at
  ``scan_out[7]``. The trial's 40-minute time limit then ended it in the
  pass's legalisation, so it gave no placed database.

The tile result registers make 246 long nets from the pin channels to
the east port, where the pin-channel registers made 88, and their
buffers compete with the scan ports' for the channels' rows (R42's
placed top, with the channel registers, had 7,611 cells in all; R46's
13,925). The next step is
judged at placement: the OR of each pin channel's tiles kept inside
the channel (88 long nets again, each a full cycle from a register), or
the channel registers kept with a register stage at the pins.

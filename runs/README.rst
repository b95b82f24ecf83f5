.. ----------------------------------------------------------------
.. README.rst    Table of runs
.. ----------------------------------------------------------------

==============
Iskar-PME runs
==============

1 Table
=======

Every run that decided something is listed below, failed ones too. Timing
is at SS (0.63 V, 100 C) with 5% derates, 10% on the SRAMs, and the
specification's uncertainty; before the clock tree the clock is ideal.
Hold, overflow and DRC columns stay empty until a run reaches the stage
that measures them. Cells count standard cells without taps and fill. The commit is the
one whose RTL the run used; the flow scripts of runs R01 to R05 landed
with the commit that added this table. R06 is the first placement with
the scan chains stitched (four chains of 893 to 895 flip-flops) and a
trial global route, which found no overflow on M1 to M5. R07 is the top's
floorplan (964.3 x 484.9 um, 1.99:1). From R08 on, the commit is the one
whose flow scripts the run used, and the RTL is that of acc4aa6 for the
tile and 169fec2 for the top. Runs R08 to R16 ran their stage scripts by
hand, one after the other in the order that make runs them, while the
stages were being written; make signoff has not yet rebuilt them from a
clean checkout. R17 is the sign-off command's whole run on the tile's
final database of R10, whose figures are kept in runs/signoff.csv (written
by the command with --record). R18 to R20 are the top's clock tree on the
placed database of R15 and a trial route of it by hand; R19 and R20 skip
the repair on the global route, which stopped with GRT-0228, and their
RTL is that of 169fec2. From R22 on, every stage ran under make in one
chain from an empty build folder, with the RTL of 0380eb1: R22 is the
tile from synthesis to its ECO stage, and R23 to R30 are the top on
R22's views (see r22_tile_rebuild.rst and r23_top_flow.rst). R31 is
the top's sign-off run on R29, ended by the out-of-memory killer; R32
the tile's ECO stage in two rounds; R33 the top rebuilt from synthesis
on the RTL of 8ff739b (third busy stage) and the tile views of R32, one
row a stage; R34 the top's RTL checks on that RTL; R35 the tile's
sign-off run on R32; R36 the ECO stage's third round on a scratch copy
of R32 (see r31_top_rebuild.rst). R37 is the tile rebuilt by make from
its ECO stage with the third round; R38 the command's timing checks on
the top of R33; R39 the ECO stage with the tiles' lead trim on a scratch
copy of R33's routed database; R40 the new placement repair stage on a
scratch copy of R33's placement; R41 the tile's whole sign-off run on
R37; R42 the top's placement and its repair stage by make on the tile
views of R37, and R42e the repair stage with a tie cell for each load
and the clock tree stage's wire length, then the clock tree and global
route on it (see r37_place_repair_trim.rst). R45 is make signoff run
whole on the build cache (no stage rebuilt: the tile of R37, the top of
R44), R45d the top's drc, lvs and macros checks alone on R44, R45p its
power and ir checks alone, and R46
the rebuild with the ECO stage's new SDC order and the tile result
registers in a build folder of its own (see r45_make_signoff.rst). R49
continues from its global route: R49 is its detailed route and the ECO
stage's first attempt, R49e the second, both stopped; R50 the tile's
sign-off run again in the rebuild folder; R50a to R50c trials of the
reset distribution at placement (see r50_route_eco_reset.rst). R51 is
both levels rebuilt by make from synthesis in an empty build folder on a
new machine, with the reset moved under the first pin channel and the
ECO stage's edit round, the tile's whole sign-off run on it, and R51s a
scratch probe of the top's placement on stand-in tile views (see
r51_rebuild_reset.rst). R52a is a scratch trial with the load bus's
spine registers fixed by their tiles' pins (one thread, stages run by
hand on R51's synthesis), and R52 the top rebuilt by make from its
floorplan with those registers outside the spine, and R52s the command's
timing checks on it (see r52_load_registers.rst). R52p is the
command's grid, power and ir checks on R52; R53 the top's closing ECO
stage on R52's ECO database, through make to GDS, with R53s the
command's timing part on it and R53t the tile's whole sign-off run
again on its rewritten GDS, R53f flat timing on R53 with the tile of
R53t (see r53_closing_eco.rst). R54 is the top rebuilt by make from its
grid stage with the grid of design review R26, started at the end of a
session; its placement and clock tree repeat R52's figures, and its
ECO stage had not finished when the session ended, and its build
folder was lost with the machine. R55 is both levels rebuilt by make
from synthesis in an empty build folder, on the RTL with the scan-safe
checks and the flow with the lead trim on the final wires and the
tile's closing ECO; its tile rows follow the ECO stage's stop and rerun,
R55e is the command's equivalence check of the tile's earlier
synthesised netlist against R55's final one, R55m make clock-match on
the top's final database and R55c the command's lock, design, bench,
coverage and mutants checks of the top (see r55_rebuild.rst). R55s,
R55q, R55o, R55g, R55p and R55r are the command's checks of R55's top
run in parts (timing; levels, equiv and rtl; equiv against the netlist
synthesised before the scan-safe checks; gatesim; grid, power and ir,
whose ir session was ended by the project's memory watch; routing,
ended by the out-of-memory killer), and R55f flat timing on R55. R56 is
the top rebuilt by make from R55's routed database with the register
tree trimmed in the closing ECO: its first closing run stopped in round
2 with a segmentation fault in the detailed router, and the second ran
through; R56m is make clock-match on its final database, R56q, R56g and
R56s the command's checks of it in parts, R56f flat timing and R56x the
scan shift simulation on it with the tile of R55 (see
r56_register_trim.rst). R57 is the top's closing ECO rerun by make from
R56's ECO database with the input hold allowance (the tile's closing
stage reran with it and wrote the same database); R57m, R57q, R57g,
R57s, R57f and R57x are the checks of R56 repeated on it, R57d the
command's drc check alone and R57v its lvs and macros checks alone,
ended by the memory watch (see r57_input_hold.rst). R57w is a second
run of R57's lvs and macros checks alone, at one job, ended by the
memory watch when the command's own process held 46 GB. R58 is the
top's final stage rerun by make from R57's closing database with wide
spacers in the empty rows (the tile's final stage reran and wrote the
same database); R58t is the tile's whole sign-off run on its GDS
streamed again, R58l the command's routing, grid, power and ir checks on
R58's top (stopped in its routing check, before its report), R58v its
lvs and macros checks, R58m make clock-match and R58x the top's scan
shift simulation on R58, R58w the top's whole run (stopped in its
routing and drc checks), R58f flat timing from its exports, and R58r
the command's routing, drc and ir checks on R58 in a run of their own
(see r58_wide_spacers.rst). R59 is the top's whole sign-off run on R58
with six tiles of R58t, R59c the own steps of make signoff on the same
databases, R59t the tile's whole run at the release bars and R59u the
tile's whole run that recorded its figures; R59e is both levels' ECO and
closing stages rerun by make with the shared reroute procedures, R60
the top's final stage and GDS rerun by make after it, R60m make
clock-match, R60x the top's scan shift simulation and R60f flat timing
on R60, and R60s the top's whole run on R60 at the release bars (see
r59_signoff.rst).

=====  ==========  ============  ============  ========  ========  ======  ========  ===  =========  =================================
Run    Level       Commit        Stage         WNS (ps)  TNS (ps)  Hold    Overflow  DRC  Cells      Area (cell um2 / util %)
=====  ==========  ============  ============  ========  ========  ======  ========  ===  =========  =================================
R01    iskar_tile  8ef9a80       synthesis     --        --        --      --        --   36,614     4,288 / --
R02    iskar_tile  8ef9a80       placement     -19.9     -160.0    --      --        --   40,223     5,096 / 53.2
R03    iskar_pme   169fec2       synthesis     --        --        --      --        --   4,175      672 / --
R04    iskar_tile  acc4aa6       synthesis     --        --        --      --        --   36,407     4,405 / --
R05    iskar_tile  acc4aa6       placement     +47.4     0.0       --      --        --   37,446     5,180 / 53.4
R06    iskar_tile  ba0671e       placement     +59.2     0.0       --      0         --   37,504     5,176 / 53.4
R07    iskar_pme   ba0671e       floorplan     --        --        --      --        --   --         -- / --
R08    iskar_tile  7ad67e0       clock tree    +16.8     0.0       +8.8    --        --   40,068     5,453 / 54.2
R09    iskar_tile  7ad67e0       global route  -2.1      -2.1      -28.5   0         --   40,760     5,638 / 54.7
R10    iskar_tile  7ad67e0       detail route  -7.7      -15.3     -1.6    --        1    40,760     5,638 / 54.7
R11    iskar_tile  7ad67e0       ECO           --        --        --      --        --   --         -- / --
R12    iskar_pme   c04fce8       placement     --        --        --      --        --   --         -- / --
R13    iskar_pme   06db9ed       placement     --        --        --      --        --   --         -- / --
R14    iskar_pme   06db9ed       placement     -355.5    -29,329   --      0         --   8,688      1,742 / 48.8
R15    iskar_pme   7ad67e0       placement     -44.1     -252.7    --      0         --   8,696      1,751 / 48.8
R16    iskar_pme   7ad67e0       clock tree    --        --        --      --        --   --         -- / --
R17    iskar_tile  ca87e40       sign-off      -7.7      -15.3     -1.6    --        1    40,760     5,638 / 54.7
R18    iskar_pme   b7ec5df       clock tree    -225.5    -1,238    +8.5    --        --   12,905     2,621 / 49.0
R19    iskar_pme   b7ec5df       global route  -253.8    -31,611   -91.0   0         --   12,905     2,621 / 49.0
R20    iskar_pme   b7ec5df       detail route  -179.1    -33,836   -83.0   --        1    12,905     2,621 / 49.0
R21    iskar_tile  4139b5e       ECO           +10.7     0.0       +10.0   --        1    --         -- / --
R22    iskar_tile  dd58bbb       ECO (make)    +12.1     0.0       +10.0   0         0    40,977     5,681 / 54.8
R23    iskar_pme   7fcb8d1       placement     -1,220.2  -701,569  --      --        --   13,001     2,610 / 49.0
R24    iskar_pme   99c151a       placement     -432.2    -12,040   --      --        --   10,128     2,062 / 48.8
R25    iskar_pme   99c151a       clock tree    -505.8    -14,563   +7.6    --        --   14,134     2,916 / 49.0
R26    iskar_pme   99c151a       global route  -565.7    -47,353   -74.7   0         --   14,134     2,916 / 49.0
R27    iskar_pme   99c151a       detail route  -625.1    -46,968   -106.7  --        0    14,134     2,916 / 49.0
R28    iskar_pme   70add0a       ECO           -546.5    -26,058   -17.6   --        0    15,271     3,039 / 49.1
R29    iskar_pme   70add0a       final         -546.5    -26,058   -17.6   --        0    15,271     3,039 / 49.1
R30    iskar_pme   70add0a       sign-off      --        --        --      --        --   15,271     3,039 / 49.1
R31    iskar_pme   70add0a       sign-off      --        --        --      --        --   15,271     3,039 / 49.1
R32    iskar_tile  3be929e       ECO (make)    +13.1     0.0       +7.8    --        0    41,022     5,686 / 54.8
R33a   iskar_pme   3be929e       placement     -217.0    -4,560    --      --        --   10,361     1,884 / 48.8
R33    iskar_pme   9155024       placement     -140.9    -1,167    --      0         --   7,616      1,463 / 48.7
R33    iskar_pme   9155024       clock tree    -85.6     -3,339    +4.3    --        --   11,432     2,013 / 48.8
R33    iskar_pme   9155024       global route  -74.5     -3,410    -14.5   0         --   11,432     2,013 / 48.8
R33    iskar_pme   9155024       detail route  -62.6     -2,530    -35.5   --        0    11,432     2,013 / 48.8
R33    iskar_pme   9155024       final         -31.1     -187      -1.3    --        0    12,165     2,069 / 48.8
R31b   iskar_pme   70add0a       routing chk   --        --        --      --        --   15,271     3,039 / 49.1
R34    iskar_pme   8ff739b       RTL checks    --        --        --      --        --   --         -- / --
R35    iskar_tile  3be929e       sign-off      +13.1     0.0       +7.8    --        0    41,022     5,686 / 54.8
R36    iskar_tile  4d5b3c4       ECO round 3   +14.0     0.0       +7.8    --        0    --         -- / --
R37    iskar_tile  fc32655       ECO (make)    +14.0     0.0       +7.8    --        0    41,024     5,686 / 54.8
R38    iskar_pme   9155024       timing chk    -31.1     -66       -1.3    --        --   12,165     2,069 / 48.8
R39    iskar_pme   fc32655       ECO + trim    -75.2     -339      -11.4   --        0    12,189     2,075 / 48.8
R40    iskar_pme   fc32655       place repair  +0.5      0.0       --      0         --   7,700      1,479 / --
R41    iskar_tile  fc32655       sign-off      +14.0     0.0       +7.8    --        0    41,024     5,686 / 54.8
R42    iskar_pme   fc32655       placement     -138.0    -1,389    --      0         --   7,611      1,462 / 48.7
R42    iskar_pme   fc32655       place repair  +0.5      0.0       --      0         --   7,698      1,478 / --
R42e   iskar_pme   4d02937       place repair  +1.1      0.0       --      0         --   8,740      1,786 / --
R42e   iskar_pme   4d02937       clock tree    -63.9     -3,505    +8.5    --        --   11,301     2,008 / 48.8
R42e   iskar_pme   4d02937       global route  -77.4     -3,932    -10.4   0         --   11,301     2,008 / 48.8
R43    iskar_pme   4d02937       route         -160.8    -5,887    -40.5   --        0    11,301     2,008 / 48.8
R43    iskar_pme   4d02937       ECO + trim    -51.8     -175      -8.1    --        0    12,194     2,078 / 48.8
R43    iskar_pme   4d02937       final         -51.8     -175      -33.1   --        0    12,194     2,078 / 48.8
R43s   iskar_pme   4d02937       sign-off      --        --        --      --        --   12,194     -- / --
R43t   iskar_pme   c9edc25       reg. trim     --        --        --      --        --   --         -- / --
R43a   iskar_pme   trial         placement     --        --        --      --        --   --         -- / --
R43b   iskar_pme   trial         place repair  -138.4    -693      --      --        --   13,134     2,659 / --
R44    iskar_pme   c9edc25       ECO + trims   -105.3    -4,872    -9.6    --        0    12,673     2,110 / 48.8
R44    iskar_pme   c9edc25       final         -89.8     -2,674    -9.6    --        0    12,673     2,110 / 48.8
R44f   both        852307e       flat timing   -39.6     -203      -20.5   --        --   --         -- / --
R44s   iskar_pme   c9edc25       timing chk    -62.8     -906      -9.6    --        --   12,673     2,110 / 48.8
R45    iskar_tile  3bb683c       sign-off      +14.0     0.0       +7.8    --        0    41,024     5,686 / 54.8
R45    iskar_pme   3bb683c       sign-off      --        --        --      --        --   12,673     2,110 / 48.8
R45d   iskar_pme   3bb683c       decks chk     --        --        --      --        --   12,673     2,110 / 48.8
R45p   iskar_pme   3bb683c       power chk     --        --        --      --        --   12,673     2,110 / 48.8
R46    iskar_tile  53f7587       ECO (make)    +14.0     0.0       +7.8    --        0    41,024     5,686 / 54.8
R46    iskar_pme   d7bca3a       synthesis     --        --        --      --        --   4,589      744 / --
R46    iskar_pme   d7bca3a       placement     -673.5    -15,908   --      --        --   13,925     3,244 / 49.1
R46t   iskar_pme   bf32054       place repair  -400.4    -7,439    --      --        --   --         -- / --
R47    iskar_pme   3bb683c       routing chk   --        --        --      --        0    12,673     2,110 / 48.8
R47d   iskar_pme   3bb683c       decks chk     --        --        --      --        --   12,673     2,110 / 48.8
R47d2  iskar_pme   3bb683c       drc chk       --        --        --      --        --   12,673     2,110 / 48.8
R47i   iskar_pme   trial         grid, IR      --        --        --      --        --   --         -- / --
R47p   iskar_pme   trial         placement     --        --        --      --        --   --         -- / --
R48    iskar_pme   trial         placement     -561.1    -118,638  --      3,501     --   12,388     2,824 / 49.0
R48    iskar_pme   trial         place repair  -439.3    -19,483   --      --        --   14,266     3,454 / --
R49    iskar_pme   b3e7352       synthesis     --        --        --      --        --   4,607      -- / --
R49    iskar_pme   b3e7352       placement     -327.0    -5,676    --      983       --   8,964      1,867 / 48.8
R49    iskar_pme   3fe9304       place repair  -137.4    -503      --      0         --   10,302     2,305 / --
R49    iskar_pme   3fe9304       clock tree    -153.1    -3,230    +8.9    --        --   13,753     2,610 / 49.0
R49    iskar_pme   3fe9304       global route  -381.3    -94,602   -92.7   0         --   13,753     2,610 / 49.0
R49g   iskar_pme   trial         gr. repair    -243.7    -21,354   --      --        --   --         -- / --
R49    iskar_pme   36038b6       detail route  -381.1    -114,175  -76.4   --        1    13,753     2,610 / 49.0
R49    iskar_pme   36038b6       ECO (stop)    --        --        --      --        --   --         -- / --
R49e   iskar_pme   71a8bbb       ECO (stop)    --        --        --      --        1    --         -- / --
R50    iskar_tile  36038b6       sign-off      +14.0     0.0       +7.8    --        0    41,024     5,686 / 54.8
R50a   iskar_pme   trial         placement     -389.0    -12,021   --      --        --   10,125     2,083 / 48.8
R50b   iskar_pme   trial         placement     -496.4    -14,712   --      --        --   10,134     2,165 / 48.9
R50c   iskar_pme   trial         placement     -816.6    -181,464  --      --        --   11,409     2,456 / 48.9
R51    iskar_tile  8cd4ce7       ECO (make)    +14.0     0.0       +7.8    --        0    41,024     5,686 / 54.8
R51    iskar_tile  8cd4ce7       sign-off      +14.0     0.0       +7.8    --        0    41,024     5,686 / 54.8
R51s   iskar_pme   trial         place repair  -120.3    -2,606    --      --        --   11,849     2,782 / --
R51    iskar_pme   8cd4ce7       synthesis     --        --        --      --        --   4,601      743 / --
R51    iskar_pme   8cd4ce7       placement     -397.2    -11,158   --      --        --   10,407     2,251 / 48.9
R51    iskar_pme   8cd4ce7       place repair  -100.7    -1,839    --      2         --   12,002     2,758 / --
R51    iskar_pme   8cd4ce7       clock tree    -171.3    -7,374    +5.0    --        --   15,575     3,084 / 49.1
R51    iskar_pme   8cd4ce7       global route  -341.6    -72,167   -148.1  0         --   15,575     3,084 / 49.1
R52a   iskar_pme   3ec5351       placement     -17.1     -35       --      0         --   6,753      1,280 / 48.7
R52a   iskar_pme   3ec5351       place repair  +0.6      0.0       --      28        --   7,378      1,456 / --
R52a   iskar_pme   3ec5351       clock tree    -42.7     -942      +9.7    --        --   9,691      1,659 / 48.8
R52a   iskar_pme   3ec5351       global route  -110.7    -1,624    -11.3   28        --   9,691      1,659 / 48.8
R52    iskar_pme   aecd406       placement     -97.7     -100      --      0         --   7,223      1,411 / 48.7
R52    iskar_pme   aecd406       place repair  +1.8      0.0       --      0         --   7,903      1,602 / --
R52    iskar_pme   aecd406       clock tree    -75.3     -1,763    +9.5    --        --   10,092     1,790 / 48.8
R52    iskar_pme   aecd406       global route  -71.7     -3,084    -18.3   0         --   10,092     1,790 / 48.8
R52    iskar_pme   aecd406       detail route  -132.2    -2,351    -37.7   --        0    10,092     1,790 / 48.8
R52    iskar_pme   aecd406       ECO + trims   -92.1     -2,260    +7.2    --        0    11,284     1,880 / 48.8
R52    iskar_pme   aecd406       final         -91.8     -2,240    +7.2    --        0    11,284     1,880 / 48.8
R52s   iskar_pme   aecd406       timing chk    -91.8     -2,240    +7.2    --        --   11,284     1,880 / 48.8
R52p   iskar_pme   aecd406       grid/pwr/ir   --        --        --      --        --   11,284     1,880 / 48.8
R53    iskar_pme   ba1bc21       close rnd 1   -7.8      --        --      --        0    11,284     -- / --
R53    iskar_pme   ba1bc21       close rnd 2   -3.5      -3.5      +7.2    --        0    11,284     1,884 / 48.8
R53    iskar_pme   ba1bc21       final         -3.2      -3.2      +7.2    --        0    11,284     1,884 / 48.8
R53s   iskar_pme   ba1bc21       timing chk    -3.2      -3.2      +7.2    --        --   11,284     1,884 / 48.8
R53t   iskar_tile  ec38d06       sign-off      +14.0     0.0       +7.8    --        --   41,024     5,686 / --
R53f   both        dc903fa       flat timing   +10.0     0.0       -19.6   --        --   --         -- / --
R54    iskar_pme   8c41221       global route  -72.4     -2,839    -20.6   0         --   --         -- / --
R54    iskar_pme   8c41221       detail route  --        --        --      --        0    --         -- / --
R55    iskar_tile  06179c6       synthesis     --        --        --      --        --   36,197     -- / --
R55    iskar_tile  a6c3238       placement     +52.4     0.0       --      0         --   37,313     5,173 / 53.4
R55    iskar_tile  a6c3238       clock tree    +16.5     0.0       +9.2    --        --   40,052     5,462 / 54.2
R55    iskar_tile  a6c3238       global route  +1.7      0.0       +8.7    0         --   40,855     5,672 / 54.8
R55    iskar_tile  a6c3238       detail route  -14.4     -47.3     +4.2    --        0    40,855     5,672 / 54.8
R55    iskar_tile  a6c3238       ECO (make)    -10.0     -10.0     +10.0   --        0    41,028     5,687 / 54.8
R55    iskar_tile  f9311b7       closing ECO   +10.2     0.0       +10.0   --        0    41,028     5,687 / 54.8
R55e   iskar_tile  f9311b7       equivalence   --        --        --      --        --   41,028     -- / --
R55    iskar_tile  f9311b7       sign-off      +10.2     0.0       +10.0   --        0    41,028     5,687 / 54.8
R55    iskar_pme   f9311b7       synthesis     --        --        --      --        --   4,615      -- / --
R55    iskar_pme   f9311b7       placement     +7.5      0.0       --      0         --   6,852      1,238 / 48.7
R55    iskar_pme   f9311b7       clock tree    -66.0     -3,057    +9.9    --        --   10,467     1,716 / 48.8
R55    iskar_pme   f9311b7       global route  -79.9     -6,210    -2.3    0         --   10,467     1,716 / 48.8
R55    iskar_pme   f9311b7       detail route  -102.1    -3,236    -55.5   --        0    10,467     1,716 / 48.8
R55    iskar_pme   f9311b7       ECO (make)    -10.9     -15.2     +9.9    --        0    10,984     1,757 / 48.8
R55    iskar_pme   f9311b7       closing ECO   +10.6     0.0       +8.9    --        0    10,994     1,758 / 48.8
R55    iskar_pme   f9311b7       final         +11.1     0.0       +8.9    --        0    10,994     1,758 / 48.8
R55m   iskar_pme   f9311b7       clock match   --        --        --      --        --   10,994     -- / --
R55c   iskar_pme   f9311b7       RTL checks    --        --        --      --        --   --         -- / --
R55s   iskar_pme   f9311b7       timing chk    +11.1     0.0       +8.9    --        --   10,994     1,758 / 48.8
R55q   iskar_pme   f9311b7       levels/equiv  --        --        --      --        --   10,994     -- / --
R55o   iskar_pme   f9311b7       equivalence   --        --        --      --        --   10,994     -- / --
R55g   iskar_pme   f9311b7       gatesim       --        --        --      --        --   10,994     -- / --
R55p   iskar_pme   f9311b7       grid/pwr/ir   --        --        --      --        --   10,994     -- / --
R55r   iskar_pme   f9311b7       routing chk   --        --        --      --        --   10,994     -- / --
R55f   both        f9311b7       flat timing   +10.3     0.0       +5.1    --        --   --         -- / --
R56    iskar_pme   25a57d1       ECO (make)    -10.9     -15.2     +9.9    --        0    10,984     1,757 / 48.8
R56    iskar_pme   25a57d1       close (stop)  --        --        --      --        --   --         -- / --
R56    iskar_pme   82e1c19       closing ECO   +10.0     0.0       +9.9    --        0    11,069     1,764 / 48.8
R56    iskar_pme   82e1c19       final         +9.4      0.0       +9.6    --        0    11,069     1,764 / 48.8
R56m   iskar_pme   82e1c19       clock match   --        --        --      --        --   11,069     -- / --
R56q   iskar_pme   82e1c19       levels/equiv  --        --        --      --        --   11,069     -- / --
R56g   iskar_pme   82e1c19       gatesim       --        --        --      --        --   11,069     -- / --
R56s   iskar_pme   82e1c19       timing chk    +9.4      0.0       +9.6    --        --   11,069     1,764 / 48.8
R56f   both        82e1c19       flat timing   +5.8      0.0       -0.7    --        --   --         -- / --
R56x   both        82e1c19       scan shift    --        --        --      --        --   --         -- / --
R57    iskar_pme   4231d33       closing ECO   +10.1     0.0       +9.9    --        0    11,348     1,784 / 48.8
R57    iskar_pme   4231d33       final         +9.4      0.0       +9.9    --        0    11,348     1,784 / 48.8
R57m   iskar_pme   4231d33       clock match   --        --        --      --        --   11,348     -- / --
R57q   iskar_pme   4231d33       levels/equiv  --        --        --      --        --   11,348     -- / --
R57g   iskar_pme   4231d33       gatesim       --        --        --      --        --   11,348     -- / --
R57s   iskar_pme   4231d33       timing chk    +9.4      0.0       +9.9    --        --   11,348     1,784 / 48.8
R57f   both        4231d33       flat timing   +8.0      0.0       +8.1    --        --   --         -- / --
R57x   both        4231d33       scan shift    --        --        --      --        --   --         -- / --
R57d   iskar_pme   4231d33       drc check     --        --        --      --        0    11,348     -- / --
R57v   iskar_pme   4231d33       lvs (ended)   --        --        --      --        --   11,348     -- / --
R57w   iskar_pme   4231d33       lvs (ended)   --        --        --      --        --   11,348     -- / --
R58    iskar_pme   aed0593       final         +9.4      0.0       +9.9    --        0    11,348     1,784 / 48.8
R58t   iskar_tile  aed0593       sign-off      +10.2     0.0       +10.0   --        0    41,028     5,687 / 54.8
R58l   iskar_pme   aed0593       grid/pwr/ir   --        --        --      --        --   11,348     -- / --
R58v   iskar_pme   aed0593       lvs/macros    --        --        --      --        --   11,348     -- / --
R58m   iskar_pme   aed0593       clock match   --        --        --      --        --   11,348     -- / --
R58x   both        aed0593       scan shift    --        --        --      --        --   --         -- / --
R58w   iskar_pme   aed0593       sign-off      --        --        --      --        --   11,348     -- / --
R58f   both        aed0593       flat timing   +8.0      0.0       +8.1    --        --   --         -- / --
R58r   iskar_pme   aed0593       routing/drc   --        --        --      --        --   11,348     -- / --
R59    iskar_pme   aed0593       sign-off      +9.4      0.0       +9.9    --        0    11,348     1,784 / 48.8
R59c   both        aed0593       own checks    +8.0      0.0       +8.1    --        --   --         -- / --
R59t   iskar_tile  aed0593       release       +10.2     0.0       +10.0   --        0    41,028     5,687 / 54.8
R59u   iskar_tile  aed0593       sign-off      +10.2     0.0       +10.0   --        0    41,028     5,687 / 54.8
R59e   iskar_tile  f665895       ECO/closing   +10.2     0.0       +10.0   --        0    41,028     5,687 / 54.8
R59e   iskar_pme   f665895       ECO/closing   +10.1     0.0       +9.9    --        0    11,348     1,784 / 48.8
R60    iskar_pme   f665895       final         +9.4      0.0       +9.9    --        0    11,348     1,784 / 48.8
R60m   iskar_pme   f665895       clock match   --        --        --      --        --   11,348     -- / --
R60x   both        f665895       scan shift    --        --        --      --        --   --         -- / --
R60f   both        f665895       flat timing   +8.0      0.0       +8.1    --        --   --         -- / --
R60s   iskar_pme   f665895       release       +9.4      0.0       +9.9    --        0    11,348     1,784 / 48.8
=====  ==========  ============  ============  ========  ========  ======  ========  ===  =========  =================================

2 Records
=========

The records below give the cause and the fix of each run that changed the
design or the flow.

- `R02, first tile placement, and R05 after the fix <r02_tile_place.rst>`_
- `R08 and R09, tile clock tree and SRAM lead <r08_tile_cts.rst>`_
- `R10 to R16, routing the tile and placing the top <r10_route_and_top.rst>`_
- `R17, tile whole sign-off run <r17_tile_signoff.rst>`_
- `R18 to R21, top clock tree and routing, tile ECO <r18_top_clock_tree.rst>`_
- `R22, the tile rebuilt through the ECO <r22_tile_rebuild.rst>`_
- `R23 to R30, the top through the flow on the tile of R22 <r23_top_flow.rst>`_
- `R31 to R36, the top's sign-off attempt, the tile's ECO rounds and the top rebuilt <r31_top_rebuild.rst>`_
- `R37 to R42, the tile's three ECO rounds, the top's timing checks, placement repair and lead trim <r37_place_repair_trim.rst>`_
- `R43 and R44, the top routed through make, the register tree trim, the merge-register trials and flat timing <r43_top_route_register_trim.rst>`_
- `R45 and R46, make signoff whole on the build cache, the top's checks in parts, and the rebuild with the tile result registers <r45_make_signoff.rst>`_
- `R47 to R49, the top's routing check, its grid and merge placement <r47_grid_and_merge.rst>`_
- `R49 routed and through the ECO stage, the tile's run R50 and the reset trials <r50_route_eco_reset.rst>`_
- `R51, both levels rebuilt from an empty build folder, the reset moved <r51_rebuild_reset.rst>`_
- `R52a and R52, the load bus's spine registers fixed by their tiles' pins <r52_load_registers.rst>`_
- `R52p and R53, the top's IR drop on R52 and the closing ECO <r53_closing_eco.rst>`_
- `R55, both levels rebuilt with the scan-safe checks and the lead trim <r55_rebuild.rst>`_
- `R55s to R55f, the command on R55's top in parts, and R56, the register tree trimmed in the closing ECO <r56_register_trim.rst>`_
- `R57, the closing ECO with the input hold allowance, and its checks <r57_input_hold.rst>`_
- `R58, wide spacers in the top's empty rows, and its layout checks <r58_wide_spacers.rst>`_
- `R59 and R60, the top's whole sign-off runs, the shared reroute procedures and make signoff's steps <r59_signoff.rst>`_

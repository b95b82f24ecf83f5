.. ----------------------------------------------------------------
.. r55_rebuild.rst    R55: both levels rebuilt with the scan-safe
..                    checks and the lead trim on the final wires
.. ----------------------------------------------------------------

=====================================================================
R55: both levels rebuilt with the scan-safe checks and the lead trim
=====================================================================

1 Why
=====

The build folder was empty at the start of R55, so both levels were
rebuilt by make from synthesis. Three changes went in ahead of it:

- The tile's and the top's assertions judged scan shift and capture, in
  which every flip-flop holds test data, and stopped a shift on the
  winner-order check (design review R28). They are now disarmed while
  ``scan_en`` is high and until a functional reset has acted (commit
  06179c6), and the new bench run ``scan_shift_reset`` fails on the RTL
  before that change and passes after it.
- On R53 the tiles' registers were clocked 18.6 to 33.9 ps ahead of the
  top's at FF and 26.1 to 65.3 ps ahead at SS, against 30 ps (design
  review R27). The lead was trimmed once, in the ECO stage's edit round,
  on unrouted buffer nets. The trim now works against the mean latency
  of the top's registers at FF and SS together, in that round and again
  in every round of the closing ECO on the last extraction
  (``tile_leads.tcl``, commit 1682501), and ``make clock-match`` judges
  the final database.
- The locked cell counts are 26,000 for the tile and 12,000 for the top.

2 Tile
======

The checks drive no port, but the tile's synthesised netlist came out
with 36,197 cells against 36,422 before (3,578 flip-flops in both). The
checks' new port changes the elaborated netlist that ABC maps. The
command's equivalence check, given the netlist synthesised from the RTL
before the change (commit e8aa4dc) as its synthesised netlist, proved
the new final netlist equal to it: 42 of 42 outputs, 3,578 of 3,578
register next states, clocks and resets, and 1,401 of 1,401 SRAM inputs,
with ``scan_en`` at 0 (``r55_tile_equiv_old.txt``).

The new netlist placed and routed as before until the ECO stage, which
stopped in its third round with ``invalid command name "NULL"``: a slew
miss at ``u_score.weight[6]$_DFF_P_/D``, whose instance the database
holds under an escaped name. Commit a6c3238 looks the name up as the
closing ECO does, and the ECO stage was run again. It ended at -10.0 ps
of setup at SS, on a path into ``u_bank_v0_oe``'s write data through a
BUFx3 driving 43.5 fF (415 ps of slew at the SRAM pin), and with one
split buffer's input at 326.3 ps against the 320 ps slew limit, driven by
an AOI21x1 that has no stronger master.

The tile now has the closing ECO stage as well (commit e0c5ebd), and a
driver without a stronger master of its own threshold voltage steps to
a lower one (commit f9311b7). One round sized seven cells (two up, five
threshold-voltage swaps) and took the AOI21x1 to SLVT. The lead trim does
not run in the tile, whose SRAMs keep their own lead.

=============  ========  ========  ======  =========  =========  =====
Tile stage     WNS (ps)  TNS (ps)  Hold    Cells      Area um2   SLVT
=============  ========  ========  ======  =========  =========  =====
Placement      +52.4     0.0       --      37,313     5,173.4    6.7%
Clock tree     +16.5     0.0       +9.2    40,052     5,462.1    8.4%
Global route   +1.7      0.0       +8.7    40,855     5,671.9    8.3%
Detail route   -14.4     -47.3     +4.2    40,855     5,671.9    8.3%
ECO stage      -10.0     -10.0     +10.0   41,028     5,687.1    8.4%
Closing ECO    +10.2     0.0       +10.0   41,028     5,687.1    8.4%
Final          +10.2     0.0       +10.0   41,028     5,687.1    8.4%
=============  ========  ========  ======  =========  =========  =====

Setup is at SS and hold at FF, on extracted wires from the detailed
route on. The final report has no slew, capacitance or fanout miss, and
the mean register latency is 229.9 ps at FF and 358.7 ps at SS.

3 Top
=====

The top was built by make from synthesis on R55's tile views, with the
RTL of commit 06179c6 and the flow of commit f9311b7. Its synthesised
netlist has 4,615 cells against 4,601 before the scan-safe checks (1,919
flip-flops in both).

The ECO stage's edit round trimmed the leads on the route stage's
extraction, before the new buffers' nets were routed: from 13.0 to
42.5 ps ahead of the top's registers at FF and 51.5 to 86.6 ps at SS to
within 11.0 ps at both. Its three rounds then put 8.8 to 31.5 ps back at
FF and 10.0 to 42.9 ps at SS, as the closing ECO read on the ECO's own
extraction (R53 had been left so). The closing ECO's first round trimmed
every tile again (29 steps: buffers in and threshold-voltage swaps),
stepped up five drivers and repaired the last setup misses; on its
extraction the tiles lay within 7.7 ps at both corners, and the second
round's four swaps and the third's none left them within 7.6 ps at FF
and 5.9 ps at SS.

=============  ========  ========  ======  =========  =========  =====
Top stage      WNS (ps)  TNS (ps)  Hold    Cells      Area um2   SLVT
=============  ========  ========  ======  =========  =========  =====
Placement      +7.5      0.0       --      6,852      1,237.5    1.7%
Clock tree     -66.0     -3,057    +9.9    10,467     1,715.6    6.5%
Global route   -79.9     -6,210    -2.3    10,467     1,715.6    6.5%
Detail route   -102.1    -3,236    -55.5   10,467     1,715.6    6.5%
ECO stage      -10.9     -15.2     +9.9    10,984     1,757.4    8.0%
Closing ECO    +10.6     0.0       +8.9    10,994     1,758.4    8.2%
Final          +11.1     0.0       +8.9    10,994     1,758.4    8.2%
=============  ========  ========  ======  =========  =========  =====

``make clock-match`` on the final database, one corner a session
(``r55_clock_match.txt``):

======  ===========  ===========
Tile    FF (ps)      SS (ps)
======  ===========  ===========
0       -2.6         +0.9
1       -1.9         -0.6
2       +1.3         -0.7
3       -3.5         +2.9
4       -2.8         +3.5
5       -7.6         +5.9
======  ===========  ===========

The figures are each tile's register latency less the top's mean
register latency (523.9 ps at FF, 792.4 ps at SS), against 30 ps. Its
self-test failed the check without an extraction and with a tile
latency 100 ps above the tile's report, as it must.

The command's lock, design, bench, coverage and mutants checks on the
top's RTL with the new bench (R55c) pass: 99.6% of lines and 99.5% of
branches, every mutant and 15 of 20 control mutants caught, with the
survivors 91, 95, 102, 107 and 110 of the verification document.

4 Not run
=========

The command's checks of the top's layout (timing, grid, power, ir,
routing, drc, lvs, macros, levels, equiv, rtl, gatesim), the flat
timing, the IR sum, the top's scan shift simulation and the equivalence
of the top's earlier synthesised netlist with the new final one have
not run on R55.

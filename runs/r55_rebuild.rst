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

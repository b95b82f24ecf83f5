.. ----------------------------------------------------------------
.. r17_tile_signoff.rst    Tile whole sign-off run
.. ----------------------------------------------------------------

=============================
R17, tile whole sign-off run
=============================

The sign-off command ran in full on the tile's final database, GDS and
netlist of run R10, finished without the ECO stage (commit ca87e40),
with ``signoff run signoff/iskar_tile.toml -j 8 --record``. It read both
modes at SS, TT and FF. Its verdict is OPEN, with the items below open
and every other check passed or not applicable.

==========  ================================================================
Item        Figure
==========  ================================================================
routing     one M4 spacing marker, ``u_hyp`` pin edge on ``offset_read_data[0]``
slack       setup/func/SS -7.7 ps (5 endpoints); hold/func/FF and hold/shift/FF
            -1.6 ps (6 endpoints)
electrical  slew above 0.32 ns: 5 pins at SS, 1 at TT and FF, in both modes
ir          VDD 0.606% against 0.6%, 4.24 mV at ``macro_clock_leaf_4``
==========  ================================================================

The checks that passed include gate simulation of the bench on the final
netlist, equivalence with the RTL (with ``scan_en`` at 0), crossings,
placement, macros, grid, power, LVS (metal and vias traced to the cells'
pins; the kit has no device deck), DRC on 77 of 384 windows, the clock
tree (slew, skew and latency), the SDC and its exceptions, corners,
coverage and mutants. The kit has no antenna rules.

The run's figures, from its report.json:

=====================  ===========
Figure                 Value
=====================  ===========
Power (TT, workload)   116.2 mW
Cell area              5,637.9 um2
Die area               37,080 um2
Wire length            426,430 um
Synthesised cells      36,422
Setup slack            -7.7 ps
Hold slack             -1.6 ps
=====================  ===========

The worst drop lies at the core's south edge (51.4, 1.9 um), and its
cause has not been analysed yet. The slack and slew misses are those of
run R10 and are left for the ECO stage.

.. ----------------------------------------------------------------
.. r57_input_hold.rst    R57: the closing ECO with the input hold
..                       allowance, and its checks
.. ----------------------------------------------------------------

=====================================================================
R57: the closing ECO with the input hold allowance, and its checks
=====================================================================

1 The miss on R56
=================

The flat timing of R56 (R56f, ``r56_flat_timing.txt``) failed hold at FF
in func mode by 0.7 ps at three west inputs, ``s_axis_tdata[8]``,
``[221]`` and ``[224]`` to their skid registers, which held +9.6 ps in
the command's timing check of the top alone (R56s). The top's port
budgets count from the mean clock arrival at the top's own registers
(543.3 ps at FF on R56); the flat session counts them from the mean
over every register, most of them the tiles', and at FF each tile's
registers were clocked 3.9 to 12.6 ps ahead of the top's (R56m), within
the 30 ps of specification section 8. The top's flow had repaired
input hold to its 10 ps margin against its own reference alone, so the
tiles' offset took the margin. On R56 the skid registers' inputs had
72.4 ps or more of setup slack at SS; the main registers' inputs
(``u_skid.beat_data``) were the top's worst setup paths (+9.4 ps) and
held 18.5 ps or more at FF.

2 The change
============

Commit 4231d33: each closing round, after its own hold repair, repairs
hold at FF once more on the paths from the input ports
(``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` and ``scan_in``)
against a minimum input delay 20 ps below the budget's
(``close_input_hold_allowance``), set on the budget's own reference
register with ``-add_delay``, with ``scan_en`` free and with a setup
margin of 10 ps for the repair, and then sets the budget's minimum
back. The tile sets no allowance. The change to ``close.tcl`` reran the
tile's closing stage, which wrote the same database byte for byte
(MD5 1e7f0455...), so nothing after it reran.

3 R57
=====

``make final-top gds-top`` from R56's ECO database (the ECO stage did
not rerun): the tile's closing stage 16 minutes, the top's closing
stage 28 minutes, the final stage, reports and GDS 18 minutes, at 14
threads.

=====  ===================================================  ==============
Round  Changes                                              Misses after
=====  ===================================================  ==============
1      register trim and 64 clock trim steps, 2 cells       14
       resized, 12 hold buffers; allowance: 251 endpoints
       from -9.6 ps to +10.0 ps with 281 hold buffers;
       646 nets routed, no router marker
2      23 clock trim steps, 5 cells resized, 40 hold        0
       buffers; allowance: worst +6.3 ps, no repair; 209
       nets routed, no router marker
3      4 threshold-voltage swaps of lead buffers;           0
       allowance: worst +6.2 ps; 22 nets routed
=====  ===================================================  ==============

The closing stage's report of the input paths
(``close_input_hold.txt``, last extraction) reads +26.2 ps at FF with
the budget's minimum input delay and +6.2 ps with the allowance. Final
reports: **+9.4 ps setup at SS and +9.9 ps hold at FF**, 11,348 cells
(R56: 11,069), 2,934 hold buffers, 8.0% SLVT, 48.8% utilization.
The final picture of R57 is byte-identical to R55's
(``figures/top_final_r55.png``): the new cells are hold buffers on the
paths of the west inputs, smaller than a pixel of it.

4 Checks of R57
===============

==========  ====================================  =======  ==========================================
Run         Checks                                Time     Result
==========  ====================================  =======  ==========================================
R57s        lock, size, structure, placement,     76 min   every check passes: setup +9.4 ps at SS,
            crossings, slack, electrical,                  hold +9.9 ps at FF; every port register
            parasitics, corners, clocks,                   within 16.6 ps of the mean at SS, 14.9 ps
            constrained, exceptions, sdc                   at TT and 15.3 ps at FF
R57q        levels, equiv, rtl                    4 min    pass
R57g        gatesim                               6 min    pass: 24 of 24 items
R57m        make clock-match                      --       pass: every tile within 12.4 ps of the
                                                           top's registers at FF and 8.3 ps at SS
R57f        make flat-timing                      33 min   pass in both modes: func hold +8.1 ps at
                                                           FF, setup +8.0 ps at SS; shift hold
                                                           +8.1 ps, setup +76.0 ps
R57x        make scan-shift-top                   12 min   pass: 26 chains, 23,387 scan flops
==========  ====================================  =======  ==========================================

In R57s every input path holds at least 25.6 ps at FF (the skid
registers' inputs; the main registers' 32.7 ps), and the worst setup at
SS is still a main register's input at +9.4 ps; the skid registers'
inputs keep 30.9 ps or more. In the flat session no input port starts
any of the 20 worst hold paths of either mode (the 20th at +10.2 ps);
the worst is a tile's busy flag into the top's busy channel register.

Excerpts: ``r57_top_timing.txt``, ``r57_top_levels_equiv.txt``,
``r57_top_gatesim.txt``, ``r57_clock_match.txt``,
``r57_flat_timing.txt`` and ``r57_scan_shift.txt``.

5 The drc check
===============

The command's drc check alone on R57 (R57d, ``r57_top_drc.txt``), with
nothing else running, took 115 minutes, and the machine kept at least
23 GB free throughout. It passes: the GDS holds every cell, wire, via
and pin of the database, and the deck's 258 rules, run on 951 of the
die's 4,753 windows of 10 um, left no judged marker; 1,545,264 markers
lie in 19 rules that the command lists as broken by stock blocks too
(most of them via arrays under the grid's straps, V7.M8.AUX.2 among
them) and are not judged. Every earlier drc run on the top had ended
for memory or been stopped beside other runs, and the pending row that
kept the check open for the tool is removed.

6 lvs and macros, and what did not run
======================================

A run of the command's lvs and macros checks alone on R57 (R57v,
``-j 8``, nothing else running) was ended by the project's memory watch
20 minutes in, when the machine had under 2.5 GB free, while the
command's own process (about 7 GB) and its VSS grid session (over 15
GB) were running; neither check reported. The command's routing, grid,
power and ir checks have not run on R57, nor the IR sum.

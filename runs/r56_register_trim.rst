.. ----------------------------------------------------------------
.. r56_register_trim.rst    R55's top checks, and R56: the register
..                          tree trimmed in the closing ECO
.. ----------------------------------------------------------------

=======================================================================
R55's top checks, and R56: the register tree trimmed in the closing ECO
=======================================================================

1 The sign-off command on R55's top
===================================

The top of R55 (flow of commit f9311b7) was judged by the sign-off
command in parts, one heavy part at a time, since its sessions hold up
to 25 GB each. Each part has its own output folder.

==========  ====================================  =======  ==========================================
Run         Checks                                Time     Result
==========  ====================================  =======  ==========================================
R55s        lock, size, structure, crossings,     76 min   slack passes: setup +11.1 ps at SS, hold
            placement, corners, parasitics,                +8.9 ps at FF, every item of both modes;
            slack, clocks, electrical, sdc,                clocks fails ``port_skew`` at SS and TT
            constrained, exceptions                        (below); every other check passes
R55q        levels, equiv, rtl                    4 min    pass
R55o        equiv, with the netlist synthesised   4 min    pass: 66 outputs, 1,919 registers and
            from the RTL before the scan-safe              1,608 macro inputs proved equal to the
            checks as the synthesised netlist              earlier netlist
R55g        gatesim                               7 min    pass: 24 of 24 items, the bench's 12 runs
                                                           on the synthesised and the final netlist
R55p        grid, power, ir                       --       grid and power pass (7 and 3 items); the
                                                           ir check's VDD session was ended by the
                                                           project's own memory watch when the
                                                           machine had 1 GB left beside a flow stage,
                                                           so ir is not judged
R55r        routing, antenna                      --       antenna N/A (the kit has no antenna
                                                           rules); the routing check's own process
                                                           was ended by the out-of-memory killer at
                                                           24.9 GB, 15 minutes in, while it read the
                                                           top's 640 MB of shapes beside R55s
==========  ====================================  =======  ==========================================

Excerpts: ``r55_top_timing.txt``, ``r55_top_levels_equiv.txt``,
``r55_top_equiv_old.txt`` and ``r55_top_gatesim.txt``.

The clocks check's failing items::

    fail port_skew/func/SS/clk: 0.079859 ns (at most 0.0444), u_merge.east_data[0]$_SDFF_PN0_/CLK at 0.7125,
         mean 0.7924; 45 of 562 port registers over
    fail port_skew/func/TT/clk: 0.053393 ns (at most 0.0444), u_merge.east_data[0]$_SDFF_PN0_/CLK at 0.566,
         mean 0.6194; 45 of 562 port registers over

The 45 are the east port registers, clocked through ``clock_tree_branch_44``
and ``_43``. The ECO stage's edit round had trimmed the register tree on
the route stage's extraction to within 18.8 ps of the mean at FF and
23.2 ps at SS, with no wire on the new connections
(``eco_register_trim.txt``); on the ECO stage's own last extraction the
registers lay from 79.9 ps ahead of the mean to 84.2 ps behind it at SS
(69.2 ps at FF). The ECO stage's rounds move the register tree after its
one trim, as they moved the tiles' leads (design review R27), and
nothing trimmed it again.

2 R56: the register tree trimmed in the closing ECO
===================================================

The register trim became procedures (``register_tree.tcl``, commit
25a57d1), which the ECO stage's edit round calls as before and the
closing ECO calls on each extraction, editing only branches whose
registers lie more than ``close_register_band`` (15 ps) from the mean.
On R55's closing database, with no wire on the new connections, the
trim within half a step alone edited 130 delay buffers for a spread of
84.3 ps at SS, most of them for offsets of 5 to 10 ps; with the band, 39
buffers took it to 25.8 ps (a scratch session on a copy, not a stage).

R56 is the top rebuilt by make from R55's routed database with that
flow: the ECO stage (its stamp holds ``register_tree.tcl``), the closing
ECO, the final stage, GDS and final reports. The tile's closing stage
ran again, since ``close.tcl`` changed, and wrote a database
byte-identical to R55's (MD5 1e7f0455...), so nothing after it in the
tile ran again. The ECO stage repeated R55's figures exactly: the same
register trim (98 cells edited, 113 delay buffers in and 33 out), the
same lead trim and -10.9 ps at its end.

The first closing run stopped in round 2: the detailed router ended with
a segmentation fault in its pin access (``FlexPA::genInstRowPattern``,
``FlexGCWorker::initDesign``), after round 2's register trim had
destroyed 15 delay buffers that round 1's route had routed. Round 1's
own trim had destroyed 12 ahead of the session's first route, which
routed with no violation, as the ECO stage's edit round does. The
closing ECO therefore trims the register tree in round 1 alone (commit
82e1c19); rounds 2 and 3 trim only the tiles' leads, which took no buffer
out on R56. The stage then ran through:

=============  ========  ========  ======  =========  =========  =====
Top stage      WNS (ps)  TNS (ps)  Hold    Cells      Area um2   SLVT
=============  ========  ========  ======  =========  =========  =====
ECO stage      -10.9     -15.2     +9.9    10,984     1,757.4    8.0%
Closing ECO    +10.0     0.0       +9.9    11,069     1,763.7    8.3%
Final          +9.4      0.0       +9.6    11,069     1,763.7    8.3%
=============  ========  ========  ======  =========  =========  =====

Round 1 trimmed the register tree (17 cells, 27 delay buffers in and 12
out; on the old extraction with no wire on the new connections, 16.9 ps
at FF and 26.1 ps at SS from the mean), trimmed the leads (25 steps),
stepped up five drivers and repaired setup. Round 2 trimmed the leads
again (27 steps) and left no miss; round 3 swapped two lead buffers. On
the closing ECO's last extraction the registers lie 31.1 ps before to
28.6 ps after the mean at FF (543.3 ps) and 42.9 ps before to 49.8 ps
after it at SS (817.1 ps): the extremes are the tile result registers of
tile 1 (earliest) and tile 0 (latest), fixed by their tiles' pins.

3 The sign-off command and the own checks on R56
================================================

==========  ====================================  =======  ==========================================
Run         Checks                                Time     Result
==========  ====================================  =======  ==========================================
R56s        lock, size, structure, crossings,     70 min   every check passes but slack, whose only
            placement, corners, parasitics,                failing item is its stale pending row
            slack, clocks, electrical, sdc,                (removed): setup +9.4 ps at SS, hold
            constrained, exceptions                        +9.6 ps at FF, 30 of 30 timing items;
                                                           clocks passes, every port register within
                                                           19.1 ps of the mean at SS, 13.7 ps at TT
                                                           and 13.0 ps at FF
R56q        levels, equiv, rtl                    4 min    pass
R56g        gatesim                               6 min    pass: 24 of 24 items
R56m        make clock-match                      --       pass: every tile within 12.6 ps of the
                                                           top's registers at FF (543.3 ps) and
                                                           11.7 ps at SS (817.1 ps)
==========  ====================================  =======  ==========================================

Excerpts: ``r56_top_timing.txt``, ``r56_top_levels_equiv.txt``,
``r56_top_gatesim.txt`` and ``r56_clock_match.txt``. The final picture
of R56 is byte-identical to R55's (``figures/top_final_r55.png``): the
edits are clock buffers, smaller than a pixel of it.

Flat timing on R55 (R55f, ``r55_flat_timing.txt``), the top of R55 with
six tiles of R55 from the command's own exports and extractions, passes
in every mode and corner with the flat session's reference clock
unchanged: func setup +10.3 ps at SS, func hold +5.1 ps at FF (R53:
-19.6 ps at 163 endpoints), shift setup +76.0 ps, shift hold +7.3 ps.

Flat timing on R56 (R56f, ``r56_flat_timing.txt``), the top of R56 with
six tiles of R55, fails hold at FF in func mode:

======  ======  ===============  ====================  ======
Mode    Corner  Check            WNS (ps)              Result
======  ======  ===============  ====================  ======
func    SS      setup            +5.8                  pass
func    FF      hold             -0.7 (3 endpoints)    fail
shift   SS      setup            +76.0                 pass
shift   FF      hold             +2.9                  pass        
======  ======  ===============  ====================  ======

The three endpoints are west inputs (``s_axis_tdata[8]``, ``[221]`` and
``[224]``) to their skid registers, which read +9.6 ps in the top alone
(R56s). There the port budgets count from the top's own mean register
latency; the flat session counts them from the mean over all registers,
most of them the tiles'. The worst path's input reference lies at
500.8 ps and its capture register's clock at 579.4 ps (R55: 487.3 ps
and, at its worst endpoint, 551.8 ps). At FF every tile's registers are
clocked 3.9 to 12.6 ps ahead of the top's (R56m; on R55 from 7.6 ps
ahead to 1.3 ps behind): the lead trim centres each tile's error
between FF and SS, within the 30 ps of design review R7, and the
tiles' lead at FF moves the flat reference earlier by about as much as
the 10.3 ps between the two hold readings. The west inputs' hold margin
at FF in the top does not cover the tiles' allowed offset. No fix is
made in R56; the miss is listed.

The scan shift simulation on R56's final netlists with the tile's
(R56x, ``r56_scan_shift.txt``) passes: 26 chains, 23,387 scan flops,
the top's two chains (960 and 959) matching the placement stage's chain
report.

4 Not run
=========

The command's routing, drc, lvs, macros, grid, power and ir checks have
not run on R56, nor the top's whole sign-off run; the IR sum has no top
figure.

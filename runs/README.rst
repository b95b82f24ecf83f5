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
floorplan (964.3 x 484.9 um, 1.99:1); its power grid and placement had
not finished when this table was written.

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
=====  ==========  ============  ============  ========  ========  ======  ========  ===  =========  =================================

2 Records
=========

The records below give the cause and the fix of each run that changed the
design or the flow.

- `R02, first tile placement, and R05 after the fix <r02_tile_place.rst>`_

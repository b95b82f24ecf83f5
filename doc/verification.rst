.. ----------------------------------------------------------------
.. verification.rst    Surviving mutants and why the bench passes them
.. ----------------------------------------------------------------

==================================
Iskar-PME surviving mutants
==================================

1 Scope
=======

The sign-off command's mutants check plants faults in the RTL and runs the
bench on each. Its runs on the top (runs R31 and R34 of the run table)
and on the tile (run R22's whole sign-off run) passed, and named the
mutants below as survivors: the bench passed with the fault in place.
Each was read against the RTL lines that it names and against the
registers and SRAM ports behind them. None changes a value at a port of
the design, so no bench run can tell it from the design; each stays
listed here, and the bench was not changed for it. This is a weakness
of the mutant sample as a measure of the bench, not a result of it.

2 Survivors
===========

The table gives the mutant as the command names it, and the reason that
its effect stops short of the ports.

===  ========================================  ================================================
No.  Mutant                                    Why no port sees it
===  ========================================  ================================================
91   ``iskar_tile_taps.sv`` line 42, the       The tap pipeline registers are also clocked
     pipeline clock gate's enable stuck at 1   while the tile does not run. They hold no state
                                               from one cycle to the next: each takes its value
                                               from the stage before it, so a running pixel
                                               sees only values of its own bank reads
95   ``iskar_tile_sequencer.sv`` line 157,     The reference SRAM is read in every issuing
     ``phase == 11`` stuck at 1 in             cycle, always at the pixel's own address; the
     ``reference_read``                        reference register still takes the read of
                                               phase 11 at phase 12
102  ``iskar_tile.sv`` line 173,               The ``hyp`` SRAM is enabled in every cycle.
     ``readout_read`` stuck at 1 in            Its write strobe is a separate term, so the
     ``hyp_enable``                            extra accesses are reads, whose data no register
                                               takes outside the qualified phases
107  ``iskar_tile_sequencer.sv`` line 156,     The offset SRAM is read in every issuing cycle
     ``phase == 0`` stuck at 1 in              at the pixel's own address; the offset register
     ``offset_read``                           still takes the read of phase 0
110  ``iskar_tile_winner.sv`` line 81,         The best-of-eight registers are also clocked in
     ``run`` stuck at 1 in the best gate's     odd phases while the tile does not run. The
     enable                                    first compare of every pixel (phase 5) takes a
                                               new value whatever they hold, before the winner
                                               is written
===  ========================================  ================================================

The tile's own run named two more:

=====  ========================================  ================================================
No.    Mutant                                    Why no port sees it
=====  ========================================  ================================================
95     ``iskar_tile.sv`` line 265,               The offset SRAM is enabled in every cycle; its
       ``load_pixel_write`` stuck at 1 in the    write strobe is the separate ``write`` term, so
       offset SRAM's enable                      the extra accesses are reads
102    ``iskar_tile_correlator.sv`` line 33,     The reference clock gate stays shut during
       ``in_reset`` stuck at 0 in the            reset; the registers behind it have no reset
       reference gate's enable                   and are written again before they are read
=====  ========================================  ================================================

The mutant numbers are the command's own for each run; the same number
in two runs is not the same mutant.

Runs R31 and R34 also named mutant 21, the east reset taken as always
active for ``east_idle`` at ``iskar_top_merge.sv`` line 91. With
``east_idle`` stuck at 1, a held global configuration header is taken
one edge early (specification section 5.2) and ``s_axis_tready`` rises
one edge early at the port. The bench's check of the edge at which a
held header is taken (section 3) was added after every other run
listed in this section, and their counts and survivors are from before
it. With mutant 21 planted by hand in a copy of the RTL, that check
fails the ``config``, ``limits`` and ``gaps`` runs, so it is no longer
listed as a survivor.

On the RTL with the tile result registers (commit d7bca3a, specification
section 10), the top's mutants check in ``make ci`` caught 30 of 30
mutants and 15 of 20 control mutants, and named 91, 95, 102, 107 and 110
as survivors, with the same lines and terms as in the first table. It
did not name mutant 21.

With the OR kept by pin channel (commit b3e7352), the command's top
checks (lock, design, bench, coverage and mutants, run R49c) passed
with 99.5% of lines and branches covered, 30 of 30 mutants and 15 of
20 control mutants caught, and the same five survivors, 91, 95, 102,
107 and 110.

With that check in the bench, the command's top checks (lock, design,
bench, coverage and mutants, run R55c) passed with 99.6% of lines and
99.5% of branches covered, every mutant and 15 of 20 control mutants
caught, and the survivors 91, 95, 102, 107 and 110; mutant 21 is not
among them.

3 Bench runs
============

The bench sends the vectors of ``tests/cases``, written by the reference
model, and checks every east beat against the model's result at the edge
given by the result schedule (interface section 6). It also checks
``s_axis_tready`` against the hold rules of interface section 4.2 and
both ports during reset, and the design's own assertions are on in every
run. A held header must be taken at the edge that interface section 4.2
gives, which the port shows as ``s_axis_tready`` rising at that edge
once the packet's second beat has been transferred, and a header that
does not wait must not stop the stream. ``make sim`` runs the list below
on the RTL, and the sign-off command runs it on the RTL and on the
netlists.

====================  ==========================================================
Run                   Traffic
====================  ==========================================================
``workload``          The workload case in three rounds, which gives the
                      throughput figure
``config``            Configuration changes between packets, partial masks and
                      ITER = 0
``edge``              Offsets, depths and scores at their limits in tiles 0 and 5
``limits``            The edge data in every tile, then positions and scores on
                      both sides of zero
``malformed``         Unknown types, tile indices and mask bits out of range,
                      early and missing ``s_axis_tlast``
``round``             ROUND set, with every interpolated fraction at one half
``gaps``              Random ``s_axis_tvalid`` gaps (seed 1) in the malformed and
                      config cases, and a pause before every last payload beat
``reset_packet``      Reset with no packet open, then after 700 payload beats of
                      a tile data packet
``reset_compute``     Reset while tiles compute, then a reset after a
                      configuration with ITER = 3
``reset_readout``     Reset after 100 result beats, then a second reset as soon
                      as the first has ended
``random_start``      Reset from a random power-up state
``scan_shift_reset``  Scan shift while tiles compute and load, then reset
====================  ==========================================================

In ``scan_shift_reset`` the global configuration and the packets of tiles
0, 2 and 4, each behind its own tile configuration, are taken from the
workload case. Once half of tile 4's payload has been transferred,
``s_axis_tvalid`` is held low and ``scan_en`` high for 30 to 400 cycles,
a count drawn from the bench's seed (339 cycles with the default seed),
with a new random ``scan_in`` on every cycle. ``scan_en`` then falls with
``rst_n``, which is held low for the minimum of 8 cycles, and the same
packets are sent again and their results checked. The ports are not
checked from the first shift edge to the edge at which the reset acts,
because every flip-flop holds scan data over that span. The assertions
of the tiles and of the top are disarmed while ``scan_en`` is high and
until a functional reset has acted. Without that, the winner-order check
of a computing tile fails within three edges of the shift's start. On a
netlist ``scan_in`` shifts through the scan chains.

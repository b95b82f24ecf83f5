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
the bench misses it. The effect of every mutant but 21 stops short of the
ports.

===  ========================================  ================================================
No.  Mutant                                    Why the bench misses it
===  ========================================  ================================================
21   ``iskar_top_merge.sv`` line 91, the       ``east_idle`` stays 1, so a held global
     east reset taken as always active for     configuration header is taken one edge earlier
     ``east_idle``                             (specification section 5.2) and
                                               ``s_axis_tready`` rises one edge earlier at the
                                               port. The bench checks the results and their
                                               order, not the edge at which a held header is
                                               taken, so it misses the change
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

On the RTL with the tile result registers (commit d7bca3a, specification
section 10), the top's mutants check in ``make ci`` caught 30 of 30
mutants and 15 of 20 control mutants, and named 91, 95, 102, 107 and 110
as survivors, with the same lines and terms as in the first table. It
did not name mutant 21 of that table.

With the OR kept by pin channel (commit b3e7352), the command's top
checks (lock, design, bench, coverage and mutants, run R49c) passed
with 99.5% of lines and branches covered, 30 of 30 mutants and 15 of
20 control mutants caught, and the same five survivors, 91, 95, 102,
107 and 110.

.. ----------------------------------------------------------------
.. r22_tile_rebuild.rst    Tile rebuilt by make from an empty build
.. ----------------------------------------------------------------

=====================================
R22, the tile rebuilt through the ECO
=====================================

1 Run
=====

``make signoff-tile`` at commit dd58bbb, from an empty build folder:
every tile stage from synthesis to GDS ran under make in one chain, on
8 threads, then the sign-off command's whole run (8 jobs). The RTL is
that of commit 0380eb1 (the tile's RTL is unchanged since acc4aa6).
Changes against R10 and R21 that this run was the first to use:

- The two SRAMs of the south-west column stand 1.08 um apart, where
  they abutted and left R21's one router marker between a pin of
  ``u_offset`` and the obstruction of ``u_hyp``.
- The M5 strap pitch is 4.32 um instead of 5.4 (R17: 0.606% IR drop
  against the 0.6% share).
- repair_design keeps a 10% slew and capacitance margin in the global
  route's repair and in the ECO stage (R17: five slew pins).
- The global route lifts long clock guides to the clock layers, and the
  ECO stage repairs the routed database (R21), both now in the chain.

Stage times, from the logs' dates: synthesis 11 minutes, placement 13,
clock tree 4, global route 15, detailed route 28, ECO 17, fill, reports,
the three timing views and GDS 7; 1 hour 40 minutes in all. The
sign-off run took 27 minutes, most of it in drc.

2 Figures by stage
==================

Timing at SS with 5% derates for setup and at FF for hold, from the
stage reports (build/iskar_tile/reports); from the route on, on
extracted parasitics.

=============  ==========  ==========  ===========  ======  =====  ======
Stage          Setup WNS   Setup TNS   Hold WNS     Cells   Util   SLVT
=============  ==========  ==========  ===========  ======  =====  ======
Placement      +51.2 ps    0           --           37,466  53.5%  7.9%
Clock tree     +26.6 ps    0           +9.1 ps      40,079  54.2%  9.5%
Global route   +7.2 ps     0           -34.2 ps     40,878  54.8%  9.5%
Detail route   +4.7 ps     0           +8.0 ps      40,878  54.8%  9.5%
ECO            +12.1 ps    0           +10.0 ps     40,977  54.8%  9.4%
=============  ==========  ==========  ===========  ======  =====  ======

The global-route figure for hold is on the global route's estimate
after the clock guides were lifted, which the repair before it did not
see; the detailed route and its extraction took it back to +8.0 ps. The
detailed route left no router marker, and the ECO stage (72 repair
buffers on 58 slew nets, 3 resized cells, 27 hold buffers) routed its
changes with none. Hold buffers: 1,708; clock buffers: 573.

SRAM clock lead over the registers that launch into each SRAM, at FF on
the final extracted wires (final_macro_clocks_FF.txt), against 45 ps of
design review R6:

==============================  =========
SRAMs                           Lead
==============================  =========
``u_bank_v0_ee``, ``_eo``       68-70 ps
``u_bank_v0_oe``, ``_oo``       61 ps
``u_bank_v1_*``                 69-77 ps
``u_hyp``, ``u_offset``         70-74 ps
``u_ref``                       68 ps
==============================  =========

Mean register latency from the clock port: 231.6 ps at FF and 360.8 ps
at SS (final_register_latency_*.txt), which the top's placement and
clock tree now read.

3 Sign-off
==========

The command's whole run (build/signoff/iskar_tile) said SIGNOFF FAIL
with 23 checks passed, among them drc, lvs, gatesim, equiv, rtl, power
(116.2 mW at TT) and mutants, and:

- slack, routing and ir passed their items, and failed only because
  their rows in signoff/pending no longer covered a failure. Setup is
  +12.1 ps at SS and hold +10.0 ps at FF; the IR item passed with the
  4.32 um straps. The rows were removed.
- record failed on the setup slack, +12.1 ps against -7.7 recorded from
  R17; runs/signoff.csv was renewed with ``--only slack --record``.
- electrical stays open: one pin, wire8073/A, has a slew of 0.3295 ns
  at SS against 0.32 (0.3223 at TT, 0.3206 at FF), in both modes. It is
  the input of a repeater on a net into ``u_bank_v0_ee``'s SRAM, on the
  wires after the ECO stage; the stage's repair_design runs before its
  reroute and did not see it.

The tile's views of this run (LEF, Liberty at SS, TT and FF, GDS) are
those that the top's runs from R23 on use, so the tile was not changed
again while the top was built.

The picture of the tile is figures/tile_final.png.

4 Sign-off after the pending rows were mended
=============================================

The command's whole run on the same database, after the three rows were
removed and the slack figures recorded (commit 5e1fb8b, 3 jobs, 61
minutes beside the top's detailed route), says SIGNOFF OPEN: 27 checks
pass, record among them, and electrical is open on the one slew pin
above. This is the run in build/signoff/iskar_tile that the top's levels
check reads.

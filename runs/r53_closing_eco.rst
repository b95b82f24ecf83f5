.. ----------------------------------------------------------------
.. r53_closing_eco.rst    R52p and R53: the top's IR drop on R52, and
..                        the closing ECO on its routed database
.. ----------------------------------------------------------------

=====================================================================
R52p and R53: the top's IR drop on R52, and the closing ECO
=====================================================================

1 Why
=====

R52's final report read -91.8 ps of setup at SS (TNS -2,240 ps, 74
endpoints), +7.2 ps of hold at FF, and four drivers over the 320 ps slew
limit. A query of its final database and extraction (``openroad`` with
both corners, ``report_checks`` by endpoint) split the 74 endpoints into
63 skid beat registers and 5 skid registers on the west inputs, and 6
east port registers of the merge. The worst west path,
``s_axis_tdata[205]`` to ``u_skid.beat_data[205]``, runs through seven
hold buffers (BUFx2, RVT) and a wire buffer: 329 ps of the 426 ps from
the port.

The ECO stage's log (``6_eco.log``) gives the cause. Its first round
repairs setup to +10.0 ps and then hold with setup violations allowed
(757 hold buffers); its second round repairs hold once more (240
buffers), and neither later round repairs setup. The west inputs are
the tightest case: their budgets count from the mean clock arrival,
which the timer takes from a reference register's clock path, derated
late for setup and early for hold, against the capture register's path
derated the other way, with no credit for the common path. At the
top's latency (about 590 ps at FF, 830 ps at SS) that costs about 59 ps
of hold at FF and 85 ps of setup at SS, and an RVT buffer gives about
13 ps at FF for 34 ps at SS. The ECO's repair also sees a new buffer's
nets as wire-load models (EST-0027), so the merge paths, which it had
repaired to +10 ps, came out at -69.7 ps on the extracted wires.

The four slew misses are inverters (INVx3) that drive tile load pins of
the load bus. The ECO's third round splits nets only at a load pin over
its limit, so a driver pin over it was left.

2 Changes
=========

Commit ec38d06 adds a closing ECO stage for the top (``close.tcl``,
``make close-top``), from the ECO stage's database and its last
extraction, and the final stage reads its database (``final_input``);
commit ba1bc21 gives it the rule for slew misses at load pins that the
first attempt of R53 showed to be needed (section 3).
In rounds of changes, legal placement, incremental route and extraction
it:

1. sizes cells for setup at SS with sizing and threshold-voltage swaps
   only, so that no net loses its extracted wires to a new buffer; the
   kit's R, L and SL LEFs are the same but for cell names and implant
   layers, so a swapped cell keeps its routes;
2. takes hold buffers out of each setup miss that is left, within the
   hold slack at FF of every path through them, less the hold margin;
3. steps up the driver of each net with a pin over its slew limit;
4. repairs hold where a miss is left, without breaking setup.

A trial of these steps on R52's ECO database, with no reroute, took
setup from -92.1 ps to +10.2 ps by 341 cells (68 sized up, 273 swapped
to a faster threshold voltage, among them the west inputs' hold
buffers), with hold unchanged at +7.2 ps; no hold buffer had then to be
taken out. An earlier trial of step 2 alone, on the same database,
could take out only one buffer on most west paths (hold budgets of 19
to 30 ps at FF after the margin), which would have left them near -50
ps.

3 R53
=====

make ran the closing ECO, the final stage, the final reports and the
GDS on R52's ECO database (14 threads). The first attempt, with the
close.tcl of ec38d06, found after its sizing a load pin at 370 ps on a
BUFx5's net of 29 loads, which its rule, stepping up only drivers whose
own output pin is over the limit, left alone; it was stopped by its id
at the start of its first round's detailed route. The second, with the
close.tcl of ba1bc21 (the one in R53's stamp; the commit was made after
the run), was stopped by its id in its first round's detailed route
when the machine ran out of memory (see R52p below). The third ran 47
minutes:

- start, on the ECO's extraction: -92.1 ps, 78 misses (74 setup
  endpoints and 4 slew pins);
- round 1: 341 cells sized (273 VT swaps, 8 pin swaps), five drivers
  stepped up (four INVx3 to INVx5, and a BUFx5 whose net of 29 loads the
  sizing had taken to 370 ps at a load pin, to BUFx24), 545 nets routed
  again (four detailed-route iterations, 876 violations down to none);
  on the round's extraction -7.8 ps, 10 endpoints under the 10 ps
  margin;
- round 2: 6 VT swaps and 6 pin swaps, 24 nets routed again, no router
  violation; on the round's extraction **-3.5 ps** (one endpoint,
  ``s_axis_tdata[249]`` to ``u_skid.beat_data[249]``), hold +7.2 ps, no
  slew or capacitance miss, 11,284 cells, SLVT 10.9%.

The stage stops after its two rounds (``close_rounds``).

The final stage (fill, database, extraction) and the final reports, one
corner a session, read **-3.2 ps** of setup at SS (TNS -3.2 ps, the same
endpoint) and +157.7 ps at FF, +7.2 ps of hold at FF and +30.5 ps at
SS, no slew, capacitance or fanout miss at either corner, 11,284 cells,
10.9% SLVT. The tiles' clock pins lead the top's registers by 250.2 to
265.5 ps at FF and 386.9 to 426.1 ps at SS. make took 71 minutes for the closing ECO,
the final stage, the reports and the GDS.

The one miss left runs from ``s_axis_tdata[249]`` through five hold
buffers (three of them still RVT, 32 ps each at SS), a wire buffer, the
skid's input mux and two wire buffers: the second round's sizing read
+10.0 ps on the first round's wires, and its own reroute took 13.5 ps
of it back. A third round (``close_rounds``) would have sized it on
the second round's wires; the setting is 3 from the next build on.

The final layout: ``figures/top_final_r53.png``.

The command's timing part on R53, run alone (R53s, 75 min, excerpt
``r53_top_timing.txt``): lock, size, structure, crossings, placement,
parasitics, corners, clocks, exceptions, constrained and sdc pass;
electrical passes every item (its pending row, written for R52's four
slew pins, is removed); slack is open on **setup/func/SS -3.2 ps**, the
same endpoint, 1 of 5,428, with its 29 other items passing, hold +7.2
ps at FF among them. The command's levels, equiv and rtl checks pass on
R53 as well (``r53_top_levels_equiv.txt``, ``r53_top_rtl.txt``), with
the tile's whole run R53t; levels' pending row is removed.

4 R52p: the top's grid, power and IR drop on R52
================================================

The command's grid, power and ir checks ran on R52 alone until the
closing ECO started beside them (excerpt: ``r52_top_power_ir.txt``).
grid passes (7 of 7 items), power passes (12.3 mW of the top's own
cells; the tiles count only as their Liberty states). The ir check's VDD
session was ended by the out-of-memory killer at 19.5 GB while the
closing ECO's detailed route held 16 GB; the closing ECO was then
stopped by its id, which the killer had made needless. VSS drops
**12.625%** against 2.4% (88.4 mV at ``wire6963``, 419.958, 247.32 um).

The check's voltage file shows the cause: of 7,987,698 points, the 6,226
over 1% all lie on two rows, y = 247.32 um (3,161) and y = 237.60 um
(3,065), the first and the last row of the spine channel between the
tile rows. On both the drop rises from x 120 um to 640 um, the span of
the tiles, and falls to nothing in the strips; the rows next to them
read at most 1.9 mV. The core grid stops its M5 straps at the tiles'
halo (1.08 um), so these two VSS rails lie on the strap ends: a query of
R52's grid stage (``pdn_top.tcl`` on R52's floorplan in a scratch
folder) counts 90 via stacks on each of them against 178 on every other
rail of the channel, none over the tiles' span. The rails are then fed
along 500 um of M1 from the strips. The picture
``figures/top_ir_vss_r52p.png`` is written from that voltage file by
``scripts/ir_map.py`` (the worst drop in each 2 um bin, white at none,
full red at 20 mV or more, grey where the file has no point, such as
over the tiles):

.. code-block:: text

   scripts/ir_map.py build/signoff/pme_power/ir/VSS.voltage.csv \
       runs/figures/top_ir_vss_r52p.png --bin 2 --full 20

With the grid's halo at 0.54 um north and south of the tiles (inside
the placement halo of 1.08 um), the same query counts 178 via stacks on
both rails (design review R26). The change to ``pdn_top.tcl`` reruns
the top from its grid stage.

5 Flat timing on R53 (R53f)
===========================

``make flat-timing TOP_RUN=build/signoff/pme_timing3`` timed the top of
R53 flat with six tiles of R53t, from the command's own exports and
extractions of both runs, one session a mode and corner:

=====  ======  ======  ============  =================================
Mode   Corner  Check   WNS (ps)      Endpoints failing
=====  ======  ======  ============  =================================
func   SS      setup   +10.0         0
func   FF      hold    -19.6         163 (TNS -726.5 ps), west inputs
shift  SS      setup   +79.5         0
shift  FF      hold    -7.1          5 (TNS -15.5 ps), west inputs
=====  ======  ======  ============  =================================

Every failing endpoint shown is a skid register fed from
``s_axis_tdata``. In the flat session the SDC's mean clock arrival
(``at_mean_arrival``, read in ``sta`` with no database) counts the
tiles' registers too, and the reference register it picks at FF is a
tile register clocked at 484.1 ps (derated early), where the top's own
session has a mean of 545.3 ps. The west inputs then arrive about 60 ps
earlier against the same skid clock. The specification (section 6)
counts each port budget from the mean at the registers of its own
level, so the flat check departs from it here: a weakness of the check,
whose figures stay a listed miss until its session takes the reference
from the top's registers.

The first run of the check also failed each session on two drivers
without parasitics, ``_5049_/Y`` and ``_5065_/Y``, which drive
``u_merge.channel_valid[0]`` and ``[1]``: nets that synthesis leaves
unread, with no load and no wire. The check now leaves out a driver
whose net has no load pin and no port, and prints each one it leaves
out.

6 What was not run
==================

- The ir check's VDD analysis (killed); the ir check on R53.
- The closing ECO's step 2 was not exercised in R53 (no miss needed
  it); its choices were read in a trial on R52's ECO database only.

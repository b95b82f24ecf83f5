.. ----------------------------------------------------------------
.. design_review.rst    Faults found in the plan and their fixes
.. ----------------------------------------------------------------

=========================
Iskar-PME design review
=========================

1 Scope
=======

Findings R1 to R10 come from the review of the plan, which read it
against the requirements and worked through concrete cases: packet
sequences, reset in each phase of a tile, SRAM timing at both corners,
register placement against the port budgets, the IR split and the
channel capacity. R11 and R12 came from a second reading of the plan
while the specification was written; R13 to R29 came from the
specification's own definitions and from the runs of the top. Each row
gives the failing case, its severity, the fix now in the specification,
and the test or run that covers it. A run marked *open* has not been
made yet.

2 Findings
==========

The findings are listed below.

=====  ===========================================  ========  ============================================  ==========================================
Ref    Failing case                                 Severity  Fix                                           Covered by
=====  ===========================================  ========  ============================================  ==========================================
R1     A configuration packet with mask 0x08 and    serious   Two beat-aligned packets: global (MODE,       Bench runs ``test=config`` (partial
       ten words: the load bus sends whole beats,             weights) only once no tile is busy and the    masks, global change under traffic, east
       so other tiles' terms are overwritten, or              last result has left; tile configuration      schedule across it)
       tile 3 runs three iterations while tile 6              with a mask. The load bus carries a kind.
       runs two and their result windows overlap
       by 9 cycles on the OR merge
R2     MODE sits behind a clock gate that opens     serious   Every clock gate is enabled during reset      Bench reset runs (reset from ITER = 3
       only on a write, so a synchronous reset                                                              with no configuration afterwards);
       never reaches it and a tile run from                                                                 four-state simulation (*open*)
       MODE = 3 keeps three iterations
R3     The top leaves reset two cycles before the   serious   Every flip-flop enters and leaves reset on    Bench reset runs at 8 cycles: mid-packet,
       tiles, so two stale result beats leave the             the same edge; ``s_axis_tready`` and          mid-compute, mid-readout, a beat in the
       east edge after a short pulse                          ``m_axis_tvalid`` gated by the final stage;   first cycle after release
                                                              ``res_*`` zero when not valid; minimum
                                                              ``rst_n`` pulse of 8 cycles
R4     Two plain synchroniser flip-flops break      minor     Both stages are scan flip-flops, stage 1      Top floorplan check on run R15 (stage 2
       full scan, and a chain that ends on stage 1            directly followed by stage 2 in its chain,    takes its scan input from stage 1);
       fails the crossings check                              never at a chain end                          crossings on the top (*open*)
R5     u = 504 needs a tap at x = 32, whose bank    minor     A view is inside when 0 <= u, v <= 495;       Model checks of the clamp; bench run
       address carries into the row field; at                 others are clamped and the candidate is       ``test=edge``
       y0 = 31 the row address wraps to row 0                 invalid
R6     Clock skew on the SRAM clocks built at SS    serious   Skew set by its FF value, at least 45 ps;     Run R22, made from an empty build: leads
       shrinks to 30 ps at FF while the SRAM's                no SRAM pin on a tile port path; clock        of 61 to 77 ps at FF on the extracted
       50 ps hold stays, so every SRAM input                  guides kept on the clock layers               wires, hold +10.0 ps at FF; sign-off
       misses hold by 4 to 6 ps                                                                             slack passes
R7     The top's west and east port registers are   serious   Every top register at one latency, matched    Sign-off clocks check and flat timing: run
       clocked 140 ps apart, beyond the 5% window             within 30 ps to the tiles' registers; the     R38 on R33 failed port_skew (port registers
       of their mean arrival                                  routed tree is balanced by the ECO stage      up to 92.6 ps from their mean at SS); with
                                                              (R20)                                         the register trim (R20) the check passes
                                                                                                            on R44 at every corner, port registers
                                                                                                            within 22.2 ps (run R44s); the tiles' match
                                                                                                            is R17's
R8     SRAM power of 1.7 W/mm2 over a tile gives    minor     Sources over the bump pads, pitch from the    IR drop at both levels, summed (*open*)
       2.9% drop at the top against its 2.0%                  tile's density; split 0.6% tile, 2.4% top
       share
R9     Taps and end caps add about 230 um2, so the  minor     Tile core about 156 x 232 um, top about       Floorplan check
       core is at 52.8%                                       960 x 490 um
R10    A 20 um channel offers about 676 tracks for  minor     Channels by pin count: 28 um for a pair,      Run R22: no overflow, no router marker,
       a pair's 534 pins (79%) before hold buffers            14 um for the single column; stacked SRAMs    sign-off routing passes
                                                              1.08 um apart
R11    Projection terms have no binary point: read  serious   Fraction bits per term (4 for the base, 10    Model arithmetic checks; bench runs
       literally, a unit step of q moves u by 1/16            for x and y, 20 for inverse depth), q         ``test=workload`` and ``test=edge`` with
       pixel, so only 496 of 65,536 depths can be             unsigned, one floor after the aligned sum     realistic depth ranges
       inside the window, and ux has 0.47 pixel of
       error at x = 15
R12    A reset at payload beat 600 of a tile        serious   The source abandons its open packet when      Bench mid-packet reset run, which then
       packet: the NPU resumes the packet and the             ``rst_n`` is asserted, and the first beat     sends a fresh header
       decoder takes feature data as a header                 after reset is a header
R13    MODE ITER = 0 is not defined, and a tile     minor     ITER = 0 runs one iteration                   Bench run ``test=config``
       given 0 has no schedule
R14    The skid buffer's clock-gate enables come    serious   Enables from registered state only; the       Top clock-tree stage R18 (-229 and
       from ``s_axis_tvalid``, while each gate's              registers may take idle data, which           -184 ps before the change); bench and
       clock pin runs 100 to 170 ps ahead of its              nothing reads                                 mutants (*timing open*)
       257 registers
R15    Top placement times tile paths on an ideal   serious   Tried: the ideal clock at placement reaches   Clock-tree stage R18, load-bus wires of
       clock, which hides the tiles' 220 to 343 ps            the top's registers at the tiles' register    666 ps to ``u_tile_5``; top placement
       of clock latency, so the registers of pin              latency, the tiles' pins at once (R23,        R23 with the model, -1.22 ns (*open*)
       channel 1 were placed 270 um from its tiles            -1.22 ns, turned off again); repair on the
                                                              built tree stands in
R16    The busy return's west stage                 serious   A third register stage: the return now        Bench, all runs (busy three cycles late);
       (``u_busy.busy_seen``) is placed by the                passes a middle register between the pin      top run R33 (*open* until the
       tiles' result pins, 500 to 700 um from the             channel and the west strip, which splits      top's final timing is read); R24
       decoder that it feeds through five gate                the wire (commit 8ff739b); a placement        -432.2 ps, R29 -546.5 ps before it
       levels                                                 region was tried and left -1,316 ps
R17    The top's tile clock branch is balanced on   serious   The branch is built for the tiles' lead plus  Lead trim on R33's routed wires, run R39;
       an M5 wire estimate; routed over M4 to M7              a 55 ps allowance; the ECO stage then trims   through make in R43: leads 59.1 to 104.0
       the tiles' pins come 145 ps apart, and the             each tile's lead on the extracted wires by    ps long, then within 3.7 ps (read before
       final tiles are clocked 25 to 87 ps late               delay buffers ahead of its clock pin          the reroute); R33 tiles 41 to 82 ps early
                                                              (lead_trim.tcl), since R33 came out 41 to     at FF, R29 25 to 87 ps late
                                                              128 ps long where R29 had been short
R18    The top's setup repair at placement runs on  serious   A repair stage on a fresh estimate after      Runs R40 and R42: +0.5 ps at placement, no
       parasitics from before legalisation, which             legalisation (place_repair.tcl), up to two    overflow
       moves its buffers up to 88 um, so it ends              passes
       at +2.0 ps where a fresh estimate reads
       -140.9 ps
R19    One tie cell drives the 21 output buffers    minor     One tie cell for each load, in the placement  Sign-off electrical, run R38 (21 pins);
       of the east beat's constant-zero bits over             repair stage                                  passes on R44 (run R44s)
       one long net, at 376 ps of slew

R20    The top's register tree is balanced on       serious   The ECO stage reads every register's latency  Trial on a copy of R33's routed database,
       estimated wires; routed, its registers                 on the extracted wires and balances the tree  run R43t: within 27.2 ps of the mean at FF
       spread from 626 to 777 ps at SS, up to                 to their mean: delay buffers ahead of early   and 26.7 ps at SS, before the reroute.
       86 ps from their mean                                  branches, the tree's own delay buffers taken  Through make, R44: the command's clocks
                                                              out of late ones (register_trim.tcl), ahead   check passes (port registers within 22.2
                                                              of the tiles' lead trim. The ECO stage and    ps at SS, TT and FF, run R44s), but setup
                                                              the final report read the SDC after the       -62.8 ps on the west inputs through hold
                                                              extraction, so that the port budgets count    buffers put in while the trim's wires were
                                                              from the extracted mean, and the third ECO    unrouted and the reference register had
                                                              round repairs hold                            been picked on estimated wires. Ordered so,
                                                                                                            the final report on R44 reads the command's
                                                                                                            -62.8 ps and -9.6 ps; the ECO stage so
                                                                                                            ordered left the tile unchanged (R46) and
                                                                                                            waits on the top's rebuild (*open*)
R21    With the tiles clocked with the top's        serious   A result register for each tile, at its pin   Runs R39 (-75.2 ps), R43 (-51.8 ps), R44f
       registers, the paths from the tiles'                   channel, in place of the pin-channel OR       (-39.6 ps flat); region trials R43a
       results to channel 0's merge registers in              registers, with the OR ahead of the east      (placement diverged) and R43b (-138.4 ps
       the east strip miss setup by up to 75 ps               port register (RTL change after freeze,       after the placement repair stage). The
                                                              specification section 10); the east port is   new merge is proved equal at the east port
                                                              unchanged cycle for cycle. Global placement   (make merge-equiv). R46: placement put the
                                                              put the registers at the east edge, so the    registers at the east edge (-673.5 ps);
                                                              floorplan places them, fixed, next to their   moved after placement (R46t), 6,254
                                                              tiles' result pins, in slots as wide as the   buffers went back in; small regions stop
                                                              widest scan twin                              global placement (R47). Rebuild R48
                                                                                                            (*open*)
R22    The top's straps on M8 and M9 at 43.2 um     serious   M8 and M9 straps of 1.92 um at 5.4 um, M7     R45p (22.19%); estimates R47i on the
       give a 22% drop on VDD: a bump's current               of 0.544 um at 5.4 um and M6 of 0.16 um at    grid with the tiles' power alone (1.77%
       runs along a 1.6 um M9 strap at 0.25 ohm               2.7 um, where a tile's current enters its     for this grid, 2.31% with M6 at 3.6 um);
       per um, and the M5 segments between M6                 M5 pins; each bump feeds every strap of its   the ir check on the rebuilt top (*open*)
       crossings at 10.8 um carry each tile's                 rail under its pad
       166 mA into its pins
R23    The reset synchroniser stands by rst_n's     serious   Specification section 7 (floorplans). Tried:  Run R49 (-153.1 ps after the tree, -72.2
       south pin in the west strip, and global                rst_n beside clk at the back gap, the         ps after the ECO's first repair); trials
       placement lets the first-stage copies drift            synchroniser fixed in the spine above it and  R50a to R50c at placement: with the pin
       into the free east strip: each tile's copy,            each tile's copy fixed by its tile's pin      moved, the stages drift east (-173.7 ps on
       whose one load is its tile's pin, lies up              (floorplan); rst_n then ran unbuffered up     rst_n); fixed, the tile copies sit by
       to 390 um from it, and the second stage                the gap, which has no row (458 ps of slew at  their pins and rst_n meets its 300 ps
       drives registers up to 940 um away                     the first stage in R50c). Now: rst_n under    (+27.3 ps) but breaks the slew limit; run
                                                              the first pin channel, whose rows carry its   R51 (pin under the first pin channel):
                                                              buffers, the synchroniser fixed in the spine  rst_n +26.1 ps after the placement repair
                                                              above it and the tile copies by their pins    stage, -100.7 ps WNS there (R49: -137.4
                                                              (floorplan_top.tcl); open until a top built   ps); after the clock tree the west second
                                                              so is timed                                   stage to the load bus's west clock gate,
                                                                                                            357 um east of it, -171.3 ps (*open*)
R24    The load bus's spine registers, one set a    serious   Specification section 7 (floorplans): each    Run R51 (-397.2 ps at placement, -341.6 ps
       pin channel, and its west register lie in              channel's spine registers placed and fixed    and TNS -72.2 ns on the global route);
       the free east strip: channel 0's 550 um                in the free slots nearest the mean of the     trial R52a: -17.1 ps at placement, 28
       east of the tile pins that they load, and              tile pins that they drive, two register       overflow across the spine with the slots
       the west clock gate with them, 357 um from             widths a slot, outside the spine              in it; R52 (slots outside the spine): +1.8
       the reset stage that drives its enable                 (floorplan_top.tcl); the west register, the   ps after the placement repair stage, no
                                                              decoder and the west clock gate then settle   overflow, -71.7 ps on the global route
                                                              between the west strip and channel 0          before repair, final -91.8 ps on the west
                                                                                                            inputs (design review R20's port budgets,
                                                                                                            open)
R25    The ECO stage repairs hold with setup        serious   A closing ECO stage on the routed database    Trial on R52's ECO database, before any
       violations allowed, and its later rounds               (close.tcl) reads the ECO's last extraction   reroute: -92.1 ps to +10.2 ps by 341 cells
       repair no setup. On R52 the west inputs,               and, in rounds of reroute and extraction,     (273 VT swaps), hold +7.2 ps unchanged.
       whose port budgets leave a narrow window               sizes cells and swaps threshold voltages for  R53 through make: -7.8 ps on round 1's
       between hold at FF (the reference                      setup (in R52's reports a BUFx2 takes about   extraction, -3.5 ps on round 2's (one
       register's clock path derated early, the               13 ps at FF and 34 ps at SS as RVT, about 10  endpoint), hold +7.2 ps, no slew miss,
       capture register's late, with no common-               and 17 ps as SLVT), takes hold buffers out    SLVT 10.9%
       path credit) and setup at SS, carried up to            within the hold slack at FF, steps up the
       eight RVT hold buffers: -91.8 ps; merge                driver of each net over its slew limit, and
       paths -69.7 ps; four drivers over the slew             repairs hold without breaking setup
       limit, which the ECO's net splitting, done
       at load pins only, leaves
R26    The top's core grid stops its M5 straps at   serious   The grid's halo round the tiles is 0.54 um    The command's ir check on R52 (run R52p):
       the tiles' 1.08 um halo. In the spine                  north and south (pdn_top.tcl, pdn_halo_y),    12.625% on VSS; every other row at most
       channel the VSS rail of the first and of               inside the 1.08 um placement halo, so every   1.9 mV. Trial of the grid stage on R52's
       the last row (y = 237.60 and 247.32 um)                M5 strap of the channel reaches those rails   floorplan: 178 via stacks on each of those
       lies on the strap ends and gets 90 via                                                               rails. A top rebuilt from its grid
       stacks of 178, none over the tiles' span,                                                            (*open*)
       so it is fed along 500 um of M1 from the
       strips: VSS drops 12.625% (88.4 mV at a
       buffer on the last row)
R27    The ECO stage trims the tiles' clock leads   serious   Each closing round trims every tile's lead    R53's final reports, read against the
       once, in its edit round, on the delay                  on the last extraction against the mean       tile's (R53t). R55: make clock-match on
       buffers' unrouted nets, and the reroute and            latency of the top's registers, at FF and SS  the final database passes, every tile
       later rounds put 20 to 45 ps back. On R53              together (tile_leads.tcl), the last round by  within 7.6 ps at FF and 5.9 ps at SS
       every tile's registers are clocked 18.6 to             threshold-voltage swaps alone, which keep
       33.9 ps ahead of the top's at FF and 26.1              every wire. Own check make clock-match
       to 65.3 ps at SS, against the 30 ps of                 judges the final database at both corners
       section 8, and the flat timing fails hold
       at FF on the west inputs
R28    The tile's and the top's assertions are      minor     The checks are disarmed while scan_en is      scan_shift_reset fails on the RTL before
       armed at the first reset and then judge                high and until a functional reset has acted   the change and passes after it; 12 of 12
       every cycle, scan shift and capture                    (iskar_tile_checks.sv, iskar_pme.sv). Bench   bench runs pass
       included, when every flip-flop holds test              run scan_shift_reset shifts random scan_in
       data: a shift while a tile computes stops              while tiles compute and load, resets and
       the simulation on the winner-order check               checks the packets again
       within three edges
R29    The ECO stage trims the top's register tree  serious   The register trim is a set of procedures      R55s (the failing items). R56s, the
       once, in its edit round, with no wire on               (register_tree.tcl) that the closing ECO's    command's clocks check on R56: every port
       the new connections, and its later rounds              first round calls again on the ECO stage's    register within 19.1 ps of the mean at SS,
       move the tree again. On R55 the command's              last extraction, editing the branches that    13.7 ps at TT and 13.0 ps at FF; on the
       clocks check found 45 east port registers              lie more than 15 ps from the mean; later      closing ECO's last extraction all
       clocked 79.9 ps ahead of the registers'                rounds leave the register tree alone, since   registers within 42.9 ps before and 49.8
       mean at SS (53.4 ps at TT), against the                the detailed router stopped with a            ps after the mean at SS, the extremes on
       44.4 ps (5% of the period) that the                    segmentation fault on R56 after a             tile result registers
       sign-off command allows a port register;               second-round trim had destroyed routed delay
       the registers spread from 79.9 ps before to            buffers
       84.2 ps after the mean
R30    Flat timing of both levels counts the top's  serious   Each closing round repairs hold at FF on the  R56f (the failing items). R57: 281 hold
       input budgets from the mean clock arrival              paths from the input ports once more against  buffers in the closing ECO's first round;
       over every register, most of them the                  a minimum input delay 20 ps below the         every input path holds at least 25.6 ps at
       tiles', while the top's flow repairs input             budget's, with the budget's own reference     FF at the top alone and setup stays +9.4
       hold against the mean over its own                     register, where setup at SS keeps its 10 ps   ps at SS (R57s); flat timing R57f passes,
       registers. At FF the tiles' registers may              margin (close.tcl,                            func hold +8.1 ps at FF
       lie up to 30 ps ahead of the top's (R7); on            close_input_hold_allowance); section 6.2
       R56 they lay 3.9 to 12.6 ps ahead, and
       three west inputs to the skid registers
       held +9.6 ps at the top alone and -0.7 ps
       flat
R31    The top's west and east strips hold few      serious   The final stage places the kit's 22-site      R57w (the run ended for memory). R58:
       cells, and the kit's plain fillers are one             spacer DECAPx10, which has no Liberty view,   675,403 spacers and 525,058 fillers,
       and two sites wide: R57's final stage                  first in every free row stretch at least      1,237,914 instances, timing unchanged; the
       filled its rows with 7,953,068 fillers,                1.08 um from each cell, clear of hard         command's lvs and macros checks pass on it
       7,990,521 instances in all, and the                    placement blockages and regions, then the     in 22 minutes with 11 GB or more of the
       command's lvs and macros checks alone, at              plain fillers (finish.tcl; fill_wide_spacer   machine free (R58v), and its whole run at
       one job with nothing else running, ran out             in the top's Fill settings); section 7.2      eight jobs passes every check (R59, 115
       of the machine's 47 GB on that layout                                                                minutes)
       (R57w: its own process at 46 GB after its
       two grid sessions)
=====  ===========================================  ========  ============================================  ==========================================

# Iskar-PME

Iskar-PME is the learned PatchMatch propagation engine of a multi-view depth
processor. A 256-bit AXI4-Stream from the NPU enters the west edge with
features, learned offsets, initial inverse depths and configuration. The top
(`iskar_pme`) loads six identical tile partitions (`iskar_tile`, eleven SRAMs
each), which refine the inverse depth of a 16 x 16-pixel reference tile by
scoring eight candidate depths per pixel against two source views, and merges
their depth and confidence onto a 64-bit valid-only stream at the east edge.
It is built in ASAP7 at 1.125 GHz, with scan shift at 200 MHz.

![Routed and filled tile, run R10: SRAM rows north and south, logic strip between them, pins on the west edge](runs/figures/tile_final.png)

The specification is in [doc/spec.rst](doc/spec.rst) and
[doc/interface.rst](doc/interface.rst); the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. This README's figures come from the
runs named; the newest, R53, is the top's closing ECO run by make on the
ECO database of R52 (flow of commit ba1bc21; R52 was built by make on
commit aecd406 from R51's synthesis and R51's tile). The runs are in
[runs/](runs/README.rst). The flow at this commit differs from R53's in
the top's power grid (design review R26) and in the closing ECO's
number of rounds, so make rebuilds the top from its grid stage.

Closed:

- Specification, reference model and test vectors; RTL of both levels
  at full size with `NUM_TILES` set to 6 from the cell counts (spec
  section 9); the bench passes all 11 runs on the RTL. `make ci` passed in
  CI at the last landing (commit 92dcd76, whose RTL is this commit's):
  the command's lock,
  design, bench, coverage and mutants checks on both levels (top: 99.5%
  of lines and branches, 30 of 30 mutants and 15 of 20 control mutants
  caught), the early constraint checks, the floorplan check and the
  merge proof. The surviving mutants are listed with their reasons in
  [doc/verification.rst](doc/verification.rst). RTL freeze is declared
  at commit 8ff739b, with two changes after it (below).
- Tile: rebuilt from synthesis in an empty build folder (R51, 2 h 5 min
  at 8 threads): +14.0 ps setup at SS, +7.8 ps hold at FF, 41,024
  cells; its whole sign-off run says **SIGNOFF PASS** (28 checks), in
  R45, R50, R51 and again in R53t (77 min at two jobs), after the final
  stage's rerun had rewritten its GDS with a new time stamp (the
  database, views and latency reports came out byte for byte the same);
  its floorplan check, scan shift, four-state reset and merge proof pass.
- Top, routed to GDS: R52 placed the load bus's spine registers by the
  tiles that they load (design review R24) and came out of the ECO
  stage at -91.8 ps setup at SS. The ECO stage repairs hold with setup
  violations allowed and repairs no setup after its first round, and
  the west inputs' port budgets leave a narrow window between hold at
  FF and setup at SS (design review R25). A closing ECO stage
  (`close.tcl`, `make close-top`) now sizes cells and swaps threshold
  voltages on the ECO's own extraction, takes hold buffers out within
  the hold slack, steps up drivers over the slew limit and repairs
  hold without breaking setup, in rounds of reroute and extraction. On
  R52's ECO database (R53, two rounds, 47 min; 71 min to GDS): final
  report **-3.2 ps setup at SS** (one endpoint, a west input), **+7.2
  ps hold at FF**, no slew, capacitance or fanout miss, 11,284 cells,
  10.9% SLVT.
- The command's checks on R53, run in parts one at a time: lock, size,
  structure, crossings, placement, parasitics, corners, clocks,
  electrical, exceptions, constrained, sdc, equiv, rtl, gatesim (the
  bench's 11 runs on the synthesised and final netlists, from three
  random starts and all ones) and levels pass (R53s and the parts after
  it); on R52, grid and power pass (R52p).

Open:

- Top setup at SS: **-3.2 ps** at one of 5,428 endpoints
  (`s_axis_tdata[249]` to the skid, through five hold buffers, three of
  them still RVT; R53s); every hold item passes. The closing ECO has a
  third round from commit 8c41221 on.
- Flat timing on R53 (R53f): setup passes in both modes; hold at FF
  fails on the west inputs (func -19.6 ps at 163 endpoints, shift -7.1
  ps at 5), because the flat session takes the port budgets' mean over
  the tiles' registers too, against the specification's own-level
  mean; the check is to take its reference from the top's registers.
- IR drop of the top: on R52 (R52p) VSS drops **12.625%** against 2.4%,
  all of it on the VSS rails of the spine channel's first and last
  rows, which the core grid's straps, stopped at the tiles' halo, do not
  reach over the tiles (design review R26; every other row at most
  1.9 mV). The grid now stops 0.54 um from the tiles; a trial of the grid
  stage puts 178 via stacks on each of those rails, against 90. The VDD
  analysis was ended by the out-of-memory killer beside a flow stage.
  The top must be rebuilt from its grid stage (about 4 h) and judged
  again.
- Not run on R53: routing (102 min on R44, where it passed), drc (a
  **tool:** row: the command's own process passed the machine's 48 GB on
  R44, R45d), grid, power, ir, and the scan shift simulation; a run of
  lvs and macros was stopped by its own memory watch beside the top's
  rebuild before either reported. The command's parts must run one at
  a time on the top (a part holds up to 30 GB).
- R54, the top rebuilt by make from its grid stage with the new grid,
  was started at the end of the session: placement and clock tree as
  R52's, global route with no overflow (-72.4 ps before repair),
  detailed route with no marker; its ECO stage was running at landing,
  and the session's end stops it.
- `make signoff` has not run whole from an empty build folder: the
  tile (2 h 5 min), its sign-off run (77 min) and the top (about 4 h
  from its floorplan with the closing ECO) fit one session, the top's
  whole sign-off run (several hours, one tool at a time for memory) does
  not.
- `lock:cells`: the locked cell counts (52,000 a tile, 24,000 the top)
  are twice the requirements' estimates; pending.
- Weakness: the closing ECO repeats about 80 lines of the ECO stage's
  extraction and reroute procedures, since `eco.tcl` is in both levels'
  ECO stamps and a shared file would rerun the tile's ECO stage; to be
  merged when both levels' ECO stages rerun.

Earlier top (R44, RTL of commit 3bb683c): the whole run in `make
signoff` (R45) passed lock, size, structure, design, equiv, rtl,
placement and coverage and was then ended by the out-of-memory killer
in its routing check; the routing check alone passed on R44 (R47); its
timing group read -62.8 ps setup at SS and -9.6 ps hold at FF (R44s);
its ir analysis read 22.19% on VDD (R45p) on the grid that design review
R22 replaced (M8 and M9 straps of 1.92 um every 5.4 um, M7 every 5.4 um,
narrow M6 every 2.7 um; estimate with OpenROAD's solver and the tiles'
power alone 1.77%, R47i).

## Targets and results

Each measured figure names the run that gave it (see [runs/](runs/README.rst)).
Runs R22 to R32 use the RTL of commit 0380eb1, and R33 and R34 that of
8ff739b (the tile's RTL is the same in both); the flow scripts are those
named in the run table. Rows that name older runs keep their
figures until a newer run measures them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, tile | 888 ps at SS with 5% OCV, 27 ps setup uncertainty | placed +51.2 ps; clock tree +26.6 ps; routed +4.7 ps (R22); after the ECO stage's three rounds +14.0 ps, extracted (R37); sign-off slack passes (R41) | runs R22, R37, R41 |
| Core clock, top | 888 ps, placed within 44 ps | placed, ideal clock, after the repair stage: +1.1 ps WNS, 0 TNS (R42e; -138.0 ps before it); routed by make from it, with the tiles' lead trim: final, extracted, -51.8 ps WNS, TNS -175.2 ps (R43); with the register trim as well, -89.8 ps, TNS -2,673.8 ps in the flow's report, -62.8 ps in the command's slack check (R44, R44s). Earlier routed top R33: -31.1 ps, sign-off slack the same (R38). Rebuild R49 (new grid, fixed result registers, kept OR): -137.4 ps after the placement repair stage, -153.1 ps after the clock tree (reset synchroniser to the far distribution registers), -381.3 ps on global-route parasitics before any repair there, -381.1 ps on the routed wires, extracted; its ECO stage stopped twice (R49, R49e). Rebuild R51 (reset under the first pin channel): -100.7 ps after the placement repair stage, -171.3 ps after the clock tree, -341.6 ps on global-route parasitics before any repair (west reset stage to the load bus's west clock gate). Rebuild R52 (load registers fixed by their tiles' pins): +1.8 ps after the placement repair stage, -71.7 ps on the global route before repair, final, extracted, **-91.8 ps**, TNS -2,240 ps (west inputs to the skid registers). With the closing ECO on R52's ECO database (R53): final, extracted, **-3.2 ps**, one endpoint (a west input to the skid); the command's slack check the same (R53s) | runs R42e, R43, R44, R33, R38, R49, R51, R52, R53, R53s |
| Hold at FF, tile | 8 ps uncertainty | clock tree +9.1 ps (R22); after the ECO stage +7.8 ps extracted (1,709 hold buffers) | runs R22, R37 |
| Hold at FF, top | 8 ps uncertainty | final, extracted, one corner a session: -33.1 ps, TNS -961.1 ps (2,690 hold buffers), west inputs to the skid registers, against a reference register picked before the extraction (R43); -9.6 ps at two endpoints (3,123 hold buffers, R44); +7.2 ps (2,705 hold buffers, R52); +7.2 ps after the closing ECO, every hold item of the command passing (2,705 hold buffers, R53, R53s) | runs R43, R44, R52, R53s |
| SRAM clock lead at FF (design review R6) | at least 45 ps | 60.1 to 76.2 ps on the final extracted wires | run R32, final report |
| Top register latency against the tiles' (R7) | within 30 ps | final routed tree of R29: tiles clocked 25 to 87 ps after the top's registers at FF; R33, with a 55 ps allowance: tiles 41 to 82 ps before them at FF, 76 to 128 ps at SS; the ECO stage's lead trim on a copy of R33 took every tile to within 5.3 ps, centred over FF and SS, as measured before the reroute (R39), and through make on R43 every tile to within 3.7 ps. Port registers: up to 92.6 ps from their mean at SS, against 44.4 ps (R38); on R43 the skid registers 73.9 ps after the mean reference at FF; the register trim of the ECO stage: within 27.2 ps at FF and 26.7 ps at SS on a copy of R33, before the reroute (R43t); on R44 the command's clocks check passes, port registers within 22.2 ps of the mean at SS, TT and FF (R44s); on R53 the command's clocks check passes, port registers within 24.4 ps of the mean at SS, TT and FF (R53s) | runs R29, R33, R38, R39, R43, R43t, R44s, R53s |
| Scan shift clock | 5.0 ns | tile in shift mode: setup +2.25 ns at SS, hold +7.8 ps at FF (R35); top in shift mode, the command's slack check on R44: setup +228.9 ps at SS (`rst_n` to the synchroniser), hold -9.6 ps at FF on one scan input (R44s); on R53 every shift item passes: setup +79.5 ps at SS (`rst_n` to the synchroniser), hold +7.2 ps at FF (R53s) | runs R35, R44s, R53s |
| Throughput | at least 155 pixels per 1,000 cycles, 24 per tile | 156.7, 26.1 per tile (6 tiles) | `make sim`, workload run |
| Latency, offset read to winner write | at most 44 cycles | 36 cycles, held by an RTL assertion in every bench run | spec section 4.1 |
| Bench | every run passes | 11 of 11 runs pass on the RTL | `make sim` |
| Coverage | 90% of lines and branches | tile 100% and 100%; top 99.5% and 99.5%, also on the RTL with the tile result registers (make ci at 1ca5320) | signoff coverage, both levels |
| SLVT share | at most 32% of cells | tile 9.4% routed; top 10.9% final (R43), 1.8% placed (R42e); 8.3% placed, 13.3% after the clock tree (R49); 8.7% final (R52); 10.9% after the closing ECO (R53) | runs R37, R43, R42e, R49, R52, R53 |
| Tile outline | about 3:2, 52% utilization | 156.06 x 232.20 um core (1.49:1), 54.8% with taps routed | run R22 |
| Top outline | about 2:1, channels at most 12 um | 964.3 x 484.9 um die (1.99:1), channels 11.99, 11.88 and 2.97 um | runs R07, R15 |
| Routing layers | tile M1 to M5, top M1 to M7 | tile routed on M2 to M5 with no router marker, sign-off routing and DRC pass; top routed on M2 to M7 with no router marker, sign-off routing passes on R29; R43 routed by make with no router marker, sign-off routing not yet reported on it; R44's passes the command's routing check (R47); R49 routed on M2 to M7 with one router marker; R52 routed and through its ECO rounds with no router marker, sign-off routing not yet run on it; R53's closing ECO rounds left no router marker, sign-off routing not run on it | runs R32, R35, R33, R31b, R43, R47, R49, R52, R53 |
| Static IR drop | 3% per rail: 0.6% tile, 2.4% top | tile 0.447% (R45); top, VDD only, the ir check's analysis before its verdict: 22.19% worst, 3.4% on average (R45p); new grid, estimate with the tiles' power alone (not the command's check): 1.77% (R47i); top on R52 (R52p), the command's ir check: VSS 12.625%, all on the two spine-channel rails that the grid did not strap over the tiles (design review R26), VDD not analysed | runs R45, R45p, R47i, R52p |
| Cells | about 26,000 a tile, 12,000 of the top's own | tile 36,422 synthesised, 41,024 routed; top 4,209 synthesised, 8,740 placed (R42e), 12,673 final (R44); with the tile result registers 4,589 synthesised (R46); with the kept OR 4,607 synthesised, 10,302 placed, 13,753 after the clock tree (R49); 4,601 synthesised, 12,002 after the placement repair stage, 15,575 after the clock tree (R51); 7,903 after the placement repair stage, 11,284 final (R52) | runs R37, R42e, R44, R46, R49, R51, R52 |
| West stream budget | input 400 ps, tready output 400 ps | +6.4 ps at placement without repair, ideal clock | run R14 |
| East stream budget | output 355 ps | +197.4 ps at placement without repair, ideal clock | run R14 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the top (`iskar_pme.sv`, `top/`) and the tile (`iskar_tile.sv`, `tile/`), and the wrappers |
| `tb/` | Self-checking top-level testbench and simulation models of the SRAM macros and clock gate |
| `model/` | Bit-exact reference model, its checks, and the generator of `tests/cases/` |
| `tests/` | Generated test vectors, four-state and scan shift simulations |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the settings of each level |
| `signoff/`, `designs/` | Sign-off configurations, locked limits and open items |
| `scripts/` | The project's own floorplan and scan checks |
| `doc/` | Specification, interface, design review |
| `runs/` | Table and records of the runs |

## Tools

The project needs the installed tools below; none is copied into the
repository.

| Tool | Use |
|---|---|
| `signoff` | The project's sign-off command; only SIGNOFF PASS counts as signed off |
| Yosys (with read_slang) | Synthesis |
| OpenROAD | Floorplan, power grid, placement, clock tree, routing |
| Verilator 5 | Testbench |
| Icarus Verilog 13 | Four-state reset simulation |
| SymbiYosys with Yices | Proof that the tile result merge keeps the frozen merge's east port (`make merge-equiv`) |
| Python 3 with NumPy | Reference model and test vectors |
| ORFS ASAP7 platform files (`$FLOW_HOME/platforms/asap7`) | Cell and SRAM views |

## Commands

The test command, which CI runs on every landing:

    make ci

Other targets: `make model` (model checks, vectors regenerated and
compared), `make sim` (every bench run on the RTL), the flow stages of
each level (`synth-`, `floorplan-`, `pdn-`, `place-`, `cts-`, `route-`,
`final-` and `gds-tile` or `-top`; the top also has `eco-top` and
`close-top`, its closing ECO on the routed database), `make signoff` (both levels to GDS,
the sign-off command on each, then the project's own checks),
`make four-state FOUR_STATE_PACKETS=0` (Icarus reset check, about 25 s),
`make scan-shift LEVEL=iskar_tile` (scan chains of the final netlist),
`make flat-timing` and `make ir-sum` (across the two levels' whole
sign-off runs), `make merge-equiv` (the merge proof) and `make check-floorplan` and `check-floorplan-top`. The
build folder `build/` may be a link to a cache folder; each flow stage is
redone when the content of its inputs changes, and the thread count of
each level is part of that content.

## Own checks

The sign-off command judges each level alone. The checks below cover what
it does not measure; each fails when it cannot run, and each has been
seen to fail on a broken input (its self-test target).

| Check | Target | Result |
|---|---|---|
| Scan shift simulation | every chain shifts a pattern end to end | top of R52 with six tiles of R51 (`make scan-shift LEVEL=iskar_pme`, run alone, 18 min): 26 chains, 23,387 scan flops, pass, the top's two chains (959 and 960) matching the placement stage's chain report; in make signoff (R45): tile 4 chains of 895, 895, 895 and 893, pass; top of R44 with six tiles of R37, 26 chains, 23,228 scan flops, pass (the cross-check against the flow's chain report did not run: the top's place-stage log of R42 no longer holds it) |
| Four-state reset simulation (R2) | no control output unknown after reset | pass in make signoff (R45), two resets and no packets, 73 cycles checked; a run with packets takes hours in Icarus |
| Floorplan check | outlines, channels, pin sides, layers, SLVT, chains | tile pass (placed tile, in CI); top pass, every item, on the repaired placement of R42e and of the rebuild R49 |
| Flat timing | both levels' netlists and SPEFs, both modes | R53 with six tiles of R53t, on the command's own exports and extractions (R53f): func setup +10.0 ps at SS and shift setup +79.5 ps pass; func hold -19.6 ps at FF (163 endpoints) and shift hold -7.1 ps (5 endpoints) fail, all on west inputs to the skid registers, since the flat session counts the port budgets from a mean over the tiles' registers too (reference 484.1 ps at FF against the top's own 545.3 ps) where the specification counts from the top's own registers: a weakness of the check, listed. Earlier: make signoff R45 on R44, func setup -39.6 ps at SS |
| IR sum | tile plus top at most 3% | fail: the top's ir check has given no figure (R52p: VSS 12.625% in its item's text, VDD not analysed); the tile alone drops 0.447% (R45, R51, R53t) |
| Merge proof | the tile result merge gives the frozen merge's east port | pass by k-induction (SymbiYosys, Yices), in make ci and make signoff; its self-test sees it fail with tiles 2 and 5 on channel 0's reset |

## RTL freeze

RTL freeze is declared at commit 8ff739b. Its last change, the third
register stage of the busy return, came from the top's timing reports
(design review R16: -546.5 ps in run R29). Two changes came after it,
with their reasons from the reports: the tile result registers in place of
the pin-channel merge registers (commit d7bca3a, design review R21),
since the paths from the tiles to channel 0's merge registers missed
setup by 75.2 ps (R39), 51.8 ps (R43) and 39.6 ps in flat timing (R44f,
R45). The east port is unchanged cycle for cycle (`make merge-equiv`).
A second change keeps the OR of each pin channel's tiles as its own
net (commit b3e7352), since synthesis had regrouped the OR so that every
tile's register drove its own wire through the spine (run R48). The
specification's section 10 lists both. Coverage and mutants run in
CI. Any later RTL change needs a reason from a report, a review or a
failing test.

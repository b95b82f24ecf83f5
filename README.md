# Iskar-PME

Iskar-PME is the learned PatchMatch propagation engine of a multi-view depth
processor. A 256-bit AXI4-Stream from the NPU enters the west edge with
features, learned offsets, initial inverse depths and configuration. The top
(`iskar_pme`) loads six identical tile partitions (`iskar_tile`, eleven SRAMs
each), which refine the inverse depth of a 16 x 16-pixel reference tile by
scoring eight candidate depths per pixel against two source views, and merges
their depth and confidence onto a 64-bit valid-only stream at the east edge.
It is built in ASAP7 at 1.125 GHz, with scan shift at 200 MHz.

The specification is in [doc/spec.rst](doc/spec.rst) and
[doc/interface.rst](doc/interface.rst); the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

Revision A is **signed off** at both levels by the sign-off command,
on the databases that the build folder holds:

- the tile: RTL of commit 06179c6, built by make from synthesis with
  the flow of commit f9311b7 (run R55; its final stage rerun for R58
  and its ECO and closing stages rerun with the flow of commit f665895,
  R59e, wrote the same databases, and its GDS was streamed at R58). Its whole run
  says **SIGNOFF PASS** (R58t, 28 checks), and so does a run at the
  release bars, with nothing open (R59t); R59u recorded its figures in
  `runs/signoff.csv`.
- the top: the same RTL, its ECO, closing and final stages rerun by
  make with the flow of commit f665895 (run R60) from the routed
  database of R55, the closing ECO's geometry being R57's and the fill
  R58's. Its whole run at the release bars, with nothing open and six
  tiles of R58t, says **SIGNOFF PASS** (R60s); the whole run R59 on
  R58, whose DEF, netlist and SPEF R60's equal, passed too and recorded
  the top's figures.

Every own step of `make signoff` passes on these databases (R59c, R60m,
R60x, R60f). `make signoff` has not run whole in one call: its steps ran one
by one. The pending list (`signoff/pending`) holds no row. The runs and
their records are in [runs/](runs/README.rst); each figure below names
the run that gave it.

![Top of run R60: six tiles in two rows of three, the spine channel between the rows, the west and east strips filled (picture drawn by make's picture step, flow/image.py, from the final DEF)](runs/figures/top_final_r60.png)

![Tile of run R55: SRAM rows north and south, logic strip between them, pins on the west edge (drawn by flow/image.py from the final DEF)](runs/figures/tile_final_r55.png)

Closed:

- Specification, reference model and test vectors; RTL of both levels
  at full size with `NUM_TILES` set to 6 from the cell counts (spec
  section 9). The bench passes all 12 runs on the RTL, among them
  `scan_shift_reset` (a scan shift with random `scan_in` while tiles
  compute and load, then the minimum reset and the packets again), and
  holds every header to the edge at which interface section 4.2 takes
  it. Coverage: tile 100% of lines and branches, top 99.6% of lines and
  99.5% of branches; the mutants check catches every mutant at both
  levels and 15 of 20 control mutants at the top (the survivors and
  their reasons are in [doc/verification.rst](doc/verification.rst)).
  `make ci` passed in CI at the last landing (commit 28a60d5) and in a
  fresh clone of commit f665895 with an empty HOME.
- Tile (R55, R58t): 36,197 cells synthesised, 41,028 final (3,578
  flip-flops), 8.4% SLVT; **+10.2 ps setup at SS and +10.0 ps hold at
  FF**, no slew, capacitance or fanout miss; mean register latency
  229.9 ps at FF and 358.7 ps at SS; IR drop 0.439%; routing on M2 to
  M5 with no open net, short or violation; drc and lvs pass.
- Top (R60, R60s): 4,615 cells synthesised, 11,348 final (1,237,914
  instances with taps, 22-site spacers and fillers), 8.0% SLVT; **+9.4
  ps setup at SS and +9.9 ps hold at FF** in both modes at the three
  corners; every port register within 16.6 ps of the registers' mean;
  every tile's registers within 12.4 ps of the top's at FF and 8.3 ps at
  SS (design review R7, 30 ps); IR drop 1.78% on VDD and 1.77% on VSS
  with the tiles' power; routing on M2 to M7 with no open net, short or
  violation; drc on 951 windows with no judged marker; lvs and macros
  pass.
- Across the levels: flat timing passes in both modes (func setup +8.0
  ps at SS and hold +8.1 ps at FF); the IR drops sum to 2.216% of 3%;
  the scan chains of the top with six tiles (26 chains, 23,387 scan
  flops) shift end to end.
- Locked cell counts: 26,000 for the tile and 12,000 for the top; the
  synthesised counts lie within the size check's 1.5 times.

Open:

- `make signoff` has not run whole in one call, nor from an empty build
  folder. In one call it takes about 40 minutes for the tile's run, two
  hours for the top's (eight jobs, with the machine to itself) and half
  an hour for the own steps, after any rebuild.
- Weaknesses:
  - The top's ECO and closing stages are not byte-reproducible at
    fourteen threads: rerun by make (R59e), they wrote the same DEF and
    SPEF but databases differing in about 6,000 bytes outside them, so
    make reran the top's final stage and streamed its GDS again (R60).
    The tile's stages wrote the same bytes.
  - The closing ECO trims the register tree in its first round only,
    since the detailed router crashed after a later round had destroyed
    routed clock cells (R56); the lead trim's own buffer removal in a
    later round may meet the same crash (none was needed since).
  - The input hold allowance rests on the tiles' offset at FF that R7
    allows (30 ps); an input path whose setup at SS has less than the
    setup margin to give keeps less allowance (every input path keeps
    all of it on the delivered top).
  - The wide spacer's 1.08 um margin rests on the router's M1 lying at
    the cells' pins (signals route on M2 and above); the routing check
    judges it afresh.
  - The tile's SPEF header carries the time it was written, so a rerun
    of the tile's final stage that writes the same database still
    rewrites the tile's views and, by date, streams its GDS again; the
    new GDS then needs a tile run that passes drc and lvs on it before
    the top's lvs takes it.
  - The top has been run at the release bars once (R60s), the tile once
    (R59t).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, tile | 888 ps at SS with 5% OCV, 27 ps setup uncertainty | **+10.2 ps** setup, extracted | R55 final report; R58t slack check |
| Core clock, top | 888 ps | **+9.4 ps** setup (`s_axis_tdata[107]` to the skid register) | R60 final report; R60s slack check |
| Hold at FF, tile | 8 ps uncertainty | **+10.0 ps** (1,817 hold buffers) | R55; R58t |
| Hold at FF, top | 8 ps uncertainty | **+9.9 ps** (the load bus's valid register to the tile reset register's scan input); every input path at least 25.6 ps at the top alone | R60s; R60 closing report |
| Scan shift clock | 5.0 ns | top: setup +76.0 ps at SS (`rst_n` to the synchroniser), hold +9.9 ps at FF; tile: setup +2.25 ns at SS, hold +10.0 ps at FF | R60s; R58t |
| SRAM clock lead at FF (design review R6) | at least 45 ps | 72.2 to 81.8 ps | R55 final report |
| Top register latency against the tiles' (R7) | within 30 ps | every tile within 12.4 ps at FF and 8.3 ps at SS; port registers within 16.6 ps of their mean at SS, 14.9 ps at TT and 15.3 ps at FF (44.4 ps allowed) | R60m (`make clock-match`); R60s clocks check |
| Throughput | at least 155 pixels per 1,000 cycles, 24 per tile | 156.7, 26.1 per tile (6 tiles) | bench workload run; R60s goals |
| Latency, offset read to winner write | at most 44 cycles | 36 cycles, held by an RTL assertion in every bench run | spec section 4.1 |
| Bench | every run passes | 12 of 12 runs on the RTL; 24 of 24 gatesim items on the synthesised and final netlists | `make sim`; R60s |
| Coverage | 90% of lines and branches | tile 100% and 100%; top 99.6% and 99.5% | R58t; R60s |
| SLVT share | at most 32% of cells | tile 8.4%, top 8.0% | R55, R60 final reports |
| Tile outline | about 3:2, 52% utilization | 156.06 x 232.20 um core (1.49:1), 54.8% with taps | R55 |
| Top outline | about 2:1, channels at most 12 um | 964.3 x 484.9 um die (1.99:1), channels 11.99, 11.88 and 2.97 um | R07, R15; floorplan check R59c |
| Routing layers | tile M1 to M5, top M1 to M7 | tile M2 to M5, top M2 to M7; no signal wire on M1; no open net, short or router violation | R58t, R60s routing checks |
| DRC and LVS | no marker, no open or short | no judged marker at either level (top: 951 of 4,753 windows; 1,545,264 markers in the 19 rules that stock blocks break too, not judged); no open, no short, every port labelled | R58t, R60s |
| Static IR drop | 3% per rail: 0.6% tile, 2.4% top | tile 0.439%; top 1.777% VDD, 1.769% VSS (709 mW with the tiles); sum 2.216% | R58t, R60s; `make ir-sum` |
| Cells | about 26,000 a tile, 12,000 of the top's own | tile 36,197 synthesised, 41,028 final; top 4,615 synthesised, 11,348 final | R55, R60 |
| West stream budget | input 400 ps, tready output 400 ps | every input path meets its budget (worst setup +9.4 ps at SS); `s_axis_tready` meets its output budget with the other output paths (below) | R60s |
| East stream budget | output 355 ps | every output path meets its budget: worst output setup +63.3 ps at SS (a scan output), output hold +110.9 ps or more | R60s |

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
`eco-`, `close-`, `final-` and `gds-tile` or `-top`; `close-` is the
closing ECO on the routed database), `make signoff` (both levels to GDS,
the sign-off command on each, then the project's own checks),
`make four-state FOUR_STATE_PACKETS=0` (Icarus reset check, about 25 s),
`make scan-shift LEVEL=iskar_tile` (scan chains of the final netlist),
`make flat-timing` and `make ir-sum` (across the two levels' whole
sign-off runs), `make clock-match` (each tile's register latency
against the top's on the top's final database), `make merge-equiv` (the merge proof) and `make check-floorplan` and `check-floorplan-top`. The
build folder `build/` may be a link to a cache folder; each flow stage is
redone when the content of its inputs changes, and the thread count of
each level is part of that content.

## Own checks

The sign-off command judges each level alone. The checks below cover what
it does not measure; each fails when it cannot run, and each has been
seen to fail on a broken input (its self-test target). Each is a step of
`make signoff`.

| Check | Target | Result on the delivered databases |
|---|---|---|
| Scan shift simulation | every chain shifts a pattern end to end | top of R60 with six tiles of R58t: 26 chains, 23,387 scan flops, pass, the top's two chains (960 and 959) matching the placement stage's chain report (R60x, 7.5 min); tile: 4 chains of 895, 895, 895 and 893, pass (R59c) |
| Four-state reset simulation (R2) | no control output unknown after reset | pass on the RTL, two resets and no packets, 73 cycles checked (R59c); a run with packets takes hours in Icarus |
| Floorplan check | outlines, channels, pin sides, layers, SLVT, chains | both levels pass every item on their final databases (R59c, on R58's top, whose DEF R60's equals) |
| Flat timing | both levels' netlists and SPEFs, both modes | every mode and corner passes: func setup +8.0 ps at SS and hold +8.1 ps at FF, shift setup +76.0 ps and hold +8.1 ps (R60f, from the exports of R60s and R58t). The flat session counts the port budgets from the mean over all registers, the tiles' among them, where the specification counts from the top's own registers |
| Clock match (R7) | every tile's register latency within 30 ps of the top's, at FF and SS | pass: within 12.4 ps at FF and 8.3 ps at SS (R60m) |
| IR sum | tile plus top at most 3% | pass: 0.439% (tile, R58t) + 1.777% (top) = **2.216%** (`make ir-sum` on the whole runs R58t and R60s) |
| Merge proof | the tile result merge gives the frozen merge's east port | pass by k-induction (SymbiYosys, Yices), in make ci and in R59c; its self-test sees it fail with tiles 2 and 5 on channel 0's reset |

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
specification's section 10 lists both. A third change disarms the
tile's and the top's assertions while `scan_en` is high and until a
functional reset has acted (commit 06179c6, design review R28), for
the failing bench run `scan_shift_reset`; the checks drive no port, and
the command's equivalence check proves the tile's earlier netlist equal
to its new final netlist (R55). Coverage and mutants run in CI. Any later RTL change needs a reason from a report, a review or a
failing test.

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

The design is **not signed off**. What stands now, with the runs of
[runs/](runs/README.rst):

- Closed: specification, reference model and test vectors; RTL of both
  levels at full size with `NUM_TILES` set to 6 from the cell counts
  (spec section 9); the bench passes all 11 runs on the RTL, and `signoff
  run --only lock,design,bench,coverage,mutants` passes on both levels
  (coverage 100% of lines and branches in the tile, 99.5% in the top;
  mutants 30 of 30 and 29 of 30).
- Both levels are placed on their designed floorplans with scan
  flip-flops, stitched chains and clock gates, at SS with 5% OCV and the
  specification's uncertainty: the tile at +60.2 ps WNS (run R06) and the
  top at -44.1 ps WNS, -252.7 ps TNS (run R15), which is 4.97% of the
  period and 0.1 ps beyond the -44 ps bound.
- The tile is taken to GDS: clock tree (R08), global route with no
  overflow (R09), detailed route with one M4 spacing marker (R10), fill,
  final netlist, SPEF, timing views for SS, TT and FF, and a GDS. The
  sign-off command's whole run on it (R17) says SIGNOFF OPEN: 23 checks
  pass, among them gate simulation, equivalence, DRC, LVS, clocks, SDC and
  power (116.2 mW at TT), and routing, slack, electrical and IR drop are
  open. On the
  extracted layout it misses setup by 7.7 ps at SS and hold by 1.6 ps at
  FF. Its ECO stage stopped in detailed routing twice (R11); it now repairs the routed tile on a scratch copy to +10.7 ps setup and +10.0 ps hold (run R21), but the tile has not been rebuilt through it.
  The SRAMs of the south row lead their launching registers by 26 to 35
  ps at FF on the routed wires, short of the 45 ps of design review R6;
  the north row leads by 76 to 84 ps.
- The top's clock tree is built by location (run R18): its 1,754
  registers are clocked at 568 to 587 ps at FF, and the tiles' clock pins
  lead them by 230 to 234 ps against the 219.6 ps required; at SS the
  top's registers run 20 to 41 ps after the tiles' own, beyond the 30 ps
  of design review R7. After the tree and repair the top misses setup by
  225.5 ps (TNS -1.24 ns) at SS, at the enables of the skid buffer's clock
  gates; the RTL now forms those enables from registered state (commit
  0380eb1), which the routed runs have not yet seen.
- Open: the top's global-route stage stops in its repair (GRT-0228, run
  R19), so the flow gives the top no routed database yet. A trial route
  by hand without that repair (runs R19 and R20) reached no overflow in
  global routing, and a detailed route with one M2 spacing marker and a
GDS (run R20: -179.1 ps setup at SS, -83.0 ps hold at FF, extracted); it
is not the flow's result. The tile's and the top's
  remaining sign-off items, flat timing and the IR sum are open, and so
  is RTL freeze. Each sign-off item is a row of
  [signoff/pending](signoff/pending).
- Open: `make signoff` (the release run from a clean checkout) has not
  been run; the figures of runs R08 to R16 come from stage scripts run by
  hand in make's order while the stages were written.
- Open: `make ci` passes in a fresh clone in 27 minutes (commit ca87e40),
  against an aim of 20, mostly in the top's mutant and coverage runs.

## Targets and results

Each measured figure names the run that gave it (see [runs/](runs/README.rst)).
The RTL is that of commit acc4aa6 (tile) and 169fec2 (top); the flow
scripts are those named in the run table.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, tile | 888 ps at SS with 5% OCV, 27 ps setup uncertainty | placed +60.2 ps; clock tree +16.8 ps; routed and extracted -7.7 ps WNS, -15.3 ps TNS | runs R06, R08, R10 |
| Core clock, top | 888 ps, placed within 44 ps | placed -44.1 ps WNS, -252.7 ps TNS, ideal clock; clock tree -225.5 ps WNS, -1.24 ns TNS | runs R15, R18 |
| Hold at FF, tile | 8 ps uncertainty | clock tree +8.8 ps (1,586 hold buffers); routed -1.6 ps, -3.9 ps TNS | runs R08, R10 |
| SRAM clock lead at FF (design review R6) | at least 45 ps | routed: north row 76 to 84 ps, south row 26 to 35 ps | run R10, final report |
| Top register latency against the tiles' (R7) | within 30 ps | FF: registers 568 to 587 ps, tiles' registers 563 to 568 ps; SS: top 20 to 41 ps later | run R18 |
| Scan shift clock | 5.0 ns | not timed on a layout yet | |
| Throughput | at least 155 pixels per 1,000 cycles, 24 per tile | 156.7, 26.1 per tile (6 tiles) | `make sim`, workload run |
| Latency, offset read to winner write | at most 44 cycles | 36 cycles, held by an RTL assertion in every bench run | spec section 4.1 |
| Bench | every run passes | 11 of 11 runs pass on the RTL | `make sim` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.5% and 99.5% | signoff coverage, both levels |
| SLVT share | at most 32% of cells | tile 9.4% routed; top 6.0% placed | runs R10, R15 |
| Tile outline | about 3:2, 52% utilization | 156.06 x 232.20 um core (1.49:1), 54.7% with taps routed | run R10 |
| Top outline | about 2:1, channels at most 12 um | 964.3 x 484.9 um die (1.99:1), channels 11.99, 11.88 and 2.97 um | runs R07, R15 |
| Routing layers | tile M1 to M5, top M1 to M7 | tile routed on M1 to M5 with one router marker; top not routed | run R10 |
| Static IR drop | 3% per rail: 0.6% tile, 2.4% top | tile 0.606% on VDD; top not analysed yet | run R17 |
| Cells | about 26,000 a tile, 12,000 of the top's own | tile 36,407 synthesised, 40,760 routed; top 4,175 synthesised, 8,696 placed | runs R04, R10, R03, R15 |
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
| Python 3 with NumPy | Reference model and test vectors |
| ORFS ASAP7 platform files (`$FLOW_HOME/platforms/asap7`) | Cell and SRAM views |

## Commands

The test command, which CI runs on every landing:

    make ci

Other targets: `make model` (model checks, vectors regenerated and
compared), `make sim` (every bench run on the RTL), the flow stages of
each level (`synth-`, `floorplan-`, `pdn-`, `place-`, `cts-`, `route-`,
`final-` and `gds-tile` or `-top`), `make signoff` (both levels to GDS,
the sign-off command on each, then the project's own checks),
`make four-state FOUR_STATE_PACKETS=0` (Icarus reset check, about 25 s),
`make scan-shift LEVEL=iskar_tile` (scan chains of the final netlist),
`make flat-timing` and `make ir-sum` (across the two levels' whole
sign-off runs) and `make check-floorplan` and `check-floorplan-top`. The
build folder `build/` may be a link to a cache folder; each flow stage is
redone when the content of its inputs changes, and the thread count of
each level is part of that content.

## Own checks

The sign-off command judges each level alone. The checks below cover what
it does not measure; each fails when it cannot run, and each has been
seen to fail on a broken input (its self-test target).

| Check | Target | Result |
|---|---|---|
| Scan shift simulation | every chain shifts a pattern end to end | tile final netlist: 4 chains of 895, 895, 895 and 893, pass; placed top with six final tiles: 26 chains (24 of the tiles, 878 and 876 of the top), pass in 10 minutes; the top has no final netlist yet |
| Four-state reset simulation (R2) | no control output unknown after reset | pass on the RTL with two resets and no packets (73 cycles checked, 23 s); a run with packets takes hours in Icarus |
| Floorplan check | outlines, channels, pin sides, layers, SLVT, chains | tile pass; top fails one item, 401 cells inside the tiles' keep-out (run R15) |
| Flat timing | both levels' netlists and SPEFs, both modes | not run: the top is not routed |
| IR sum | tile plus top at most 3% | not run: the top is not routed; the tile alone drops 0.606% |

## RTL freeze

RTL freeze is not declared. The coverage bars are reached and coverage
and mutants run in CI, but the top has not been timed after a clock tree,
and its load bus, at -44.1 ps after placement, may still call for another
register stage near the tiles.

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
  mutants 30 of 30 and 29 of 30). `make ci` passed in a fresh clone of
  commit 2494fe1 in 26 minutes, against an aim of 20.
- The tile was rebuilt by make from an empty build folder through every
  stage to GDS (run R22, commit dd58bbb): no router marker, +12.1 ps
  setup at SS and +10.0 ps hold at FF on the extracted wires, SRAM clock
  leads of 61 to 77 ps at FF (at least 45 by design review R6), IR drop
  within its 0.6% share. The sign-off command's whole run on that
  database says SIGNOFF OPEN: 27 checks pass, among them gate
  simulation, equivalence, RTL match, DRC, LVS, routing, slack, IR drop
  (0.446%), clocks, SDC, power (116.2 mW at TT), mutants and record, and
  electrical is open: one pin has a slew of 0.3295 ns at SS against 0.32
  ns (signoff/pending).
- The top runs under make on the tile of R22 (runs R23 to R25). Placed
  on the ideal clock it misses setup by 432.2 ps (R24), and after its
  clock tree by 505.8 ps (R25, TNS -14.6 ns, hold +7.6 ps): every worst
  path starts at the busy return's west stage, which placement put by
  the tiles' result pins, 500 to 700 um from the decoder that it feeds
  (design review R16, open). On the clock tree stage's wire estimate
  the tiles' clock pins lead the top's registers by the tiles' own
  register latency within 10 ps at both FF and SS (design review R7; in
  R18 the top's registers were 20 to 41 ps late at SS). A placement
  that modelled the tiles' clock latency ended at -1.22 ns (R23) and was turned off again
  (design review R15, open). The top's repair on the global route is
  left to the ECO stage, since it stopped with GRT-0228 in run R19.
- The top's global route reached no overflow (R26), its detailed route
  ended with no router marker (R27, 80 minutes on 14 threads), and its
  ECO stage repaired the routed database and routed 4,234 nets again
  with no marker (R28). The final database, netlist, SPEF, timing
  reports and a GDS with the tiles merged came from make (R29): setup
  -546.5 ps at SS (TNS -26.1 ns), hold -17.6 ps at FF (TNS -0.96 ns),
  15,271 cells, SLVT 26.9%. On the routed clock wires the tiles are
  clocked up to 87 ps after the top's registers at FF (design review
  R17, open). Scan shift passes on the top's final netlist with the six
  tiles (26 chains, 23,222 scan flops).
- The sign-off command's whole run on the top's final database (run
  R30) was started on 14 jobs. By the time of this README's last
  update, lock, size, design, bench, coverage, mutants, equivalence,
  RTL match, gate simulation and placement had passed their items,
  structure had passed once the east beat's 21 zero bits were listed (a
  run of that check alone), antenna had
  nothing to judge (their rows in signoff/pending were removed), and
  crossings failed one item on a shift-mode entry that matched nothing
  (removed, not run again). The other checks (grid, routing, DRC, LVS, IR drop, slack, clocks and the
  rest) had not reported, and their rows say so
  ([runs/r23_top_flow.rst](runs/r23_top_flow.rst), section 8).
- Open: the rest of the top's sign-off run, flat timing, the IR sum,
  and RTL freeze. Each sign-off item is a row of
  [signoff/pending](signoff/pending).
- Open: `make signoff` as one command from a clean checkout has not
  been run whole. The tile's stages of R22 ran under make from an empty
  build; the top's of R24 on had one stop by hand (run R24's record).

## Targets and results

Each measured figure names the run that gave it (see [runs/](runs/README.rst)).
From run R22 on, the RTL is that of commit 0380eb1; the flow scripts
are those named in the run table. Rows that name older runs keep their
figures until a newer run measures them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, tile | 888 ps at SS with 5% OCV, 27 ps setup uncertainty | placed +51.2 ps; clock tree +26.6 ps; routed +4.7 ps; after the ECO stage +12.1 ps, extracted; sign-off slack passes | run R22 |
| Core clock, top | 888 ps, placed within 44 ps | placed -432.2 ps WNS, -12.0 ns TNS, ideal clock; clock tree -505.8 ps; routed -625.1 ps; final, extracted, -546.5 ps WNS, -26.1 ns TNS | runs R24, R25, R27, R29 |
| Hold at FF, tile | 8 ps uncertainty | clock tree +9.1 ps; after the ECO stage +10.0 ps extracted (1,708 hold buffers) | run R22 |
| SRAM clock lead at FF (design review R6) | at least 45 ps | 61 to 77 ps on the final extracted wires | run R22, final report |
| Top register latency against the tiles' (R7) | within 30 ps | clock tree: within 8.1 ps at FF and 9.9 ps at SS; final routed tree: tiles clocked 25 to 87 ps after the top's registers at FF | runs R25, R29 |
| Scan shift clock | 5.0 ns | tile in shift mode: setup +2.25 ns at SS, hold +10.0 ps at FF; top not timed on a layout yet | run R22, sign-off slack |
| Throughput | at least 155 pixels per 1,000 cycles, 24 per tile | 156.7, 26.1 per tile (6 tiles) | `make sim`, workload run |
| Latency, offset read to winner write | at most 44 cycles | 36 cycles, held by an RTL assertion in every bench run | spec section 4.1 |
| Bench | every run passes | 11 of 11 runs pass on the RTL | `make sim` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.5% and 99.5% | signoff coverage, both levels |
| SLVT share | at most 32% of cells | tile 9.4% routed; top 26.9% final | runs R22, R29 |
| Tile outline | about 3:2, 52% utilization | 156.06 x 232.20 um core (1.49:1), 54.8% with taps routed | run R22 |
| Top outline | about 2:1, channels at most 12 um | 964.3 x 484.9 um die (1.99:1), channels 11.99, 11.88 and 2.97 um | runs R07, R15 |
| Routing layers | tile M1 to M5, top M1 to M7 | tile routed on M2 to M5 with no router marker; top routed on M2 to M7 with no router marker | runs R22, R27 |
| Static IR drop | 3% per rail: 0.6% tile, 2.4% top | tile 0.446% (3.12 mV); top not analysed yet | run R22, sign-off ir |
| Cells | about 26,000 a tile, 12,000 of the top's own | tile 36,422 synthesised, 40,977 routed; top 4,200 synthesised, 15,271 final | runs R22, R29 |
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
| Scan shift simulation | every chain shifts a pattern end to end | tile final netlist of R22: 4 chains of 895, 895, 895 and 893, pass; top final netlist of R29 with six final tiles: 26 chains (24 of the tiles, 878 and 876 of the top), 23,222 scan flops, pass |
| Four-state reset simulation (R2) | no control output unknown after reset | pass on the RTL of 0380eb1 with two resets and no packets (73 cycles checked); a run with packets takes hours in Icarus |
| Floorplan check | outlines, channels, pin sides, layers, SLVT, chains | tile pass (placed tile of R22, in CI); top pass, every item, on the placed top of R24 |
| Flat timing | both levels' netlists and SPEFs, both modes | not run: the top is not routed |
| IR sum | tile plus top at most 3% | not run: the top is not routed; the tile alone drops 0.446% (R22) |

## RTL freeze

RTL freeze is not declared. The coverage bars are reached and coverage
and mutants run in CI. The tile's RTL meets timing on its routed and
extracted layout (run R22), but the top misses setup by 505.8 ps after
its clock tree (run R25), every worst path starting at the busy
return's west stage (design review R16). Its fix is open: a placement
region that holds that stage by the decoder, or a third register stage
in the busy return, which would change the RTL.

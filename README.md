# Iskar-PME

Iskar-PME is the learned PatchMatch propagation engine of a multi-view depth
processor. A 256-bit AXI4-Stream from the NPU enters the west edge with
features, learned offsets, initial inverse depths and configuration. The top
(`iskar_pme`) loads six identical tile partitions (`iskar_tile`, eleven SRAMs
each), which refine the inverse depth of a 16 x 16-pixel reference tile by
scoring eight candidate depths per pixel against two source views, and merges
their depth and confidence onto a 64-bit valid-only stream at the east edge.
It is built in ASAP7 at 1.125 GHz, with scan shift at 200 MHz.

![Tile placement, run R06: SRAM rows north and south, logic strip between them, pins on the west edge](runs/figures/tile_place.png)

The specification is in [doc/spec.rst](doc/spec.rst) and
[doc/interface.rst](doc/interface.rst); the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. What stands now:

- Closed: specification, reference model and test vectors; RTL of both
  levels at full size with `NUM_TILES` set to 6 from the cell counts
  (spec section 9); the bench passes every run on the RTL. `signoff run
  --only lock,design,bench,coverage,mutants` passes on both levels.
- Closed: the tile is synthesised and placed on its designed floorplan with
  scan flip-flops, four stitched chains and clock gates, at +59.2 ps WNS
  at SS with no global-route overflow (run R06), and passes the floorplan
  check and `signoff run --early`.
- Open: the top's power grid and placement (its floorplan is made, run
  R07), clock trees, routing, GDS,
  hand-off views and every sign-off check that needs a layout. Each is a
  row of [signoff/pending](signoff/pending).
- Open: `make ci` takes about 30 minutes in a fresh clone, against an aim
  of 20, mostly in the tile's placement with its trial global route and in
  the mutant runs.

## Targets and results

Each measured figure names the run that gave it (see [runs/](runs/README.rst)).
Figures are from the runs named, on the RTL of commit acc4aa6.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, tile | 888 ps at SS with 5% OCV, 27 ps setup uncertainty | WNS +59.2 ps, TNS 0 after placement, ideal clock | run R06 |
| Core clock, top | 888 ps | not placed yet | |
| Scan shift clock | 5.0 ns | not timed yet | |
| Hold at FF | 8 ps uncertainty | not timed yet (no clock tree) | |
| Throughput | at least 155 pixels per 1,000 cycles, 24 per tile | 156.7, 26.1 per tile (6 tiles) | `make sim`, workload run |
| Latency, offset read to winner write | at most 44 cycles | 36 cycles, held by an RTL assertion in every bench run | spec section 4.1 |
| Bench | every run passes | 10 of 10 runs pass on the RTL | `make sim` |
| SLVT share | at most 32% of cells | tile 7.9% placed; top 4.8% synthesised | runs R06, R03 |
| Tile outline | about 3:2, 52% utilization | 156.06 x 232.20 um core (1.49:1), 53.4% with taps | run R06 |
| Top outline | about 2:1, channels at most 12 um | 964.3 x 484.9 um die (1.99:1), channels 11.99 and 11.88 um; not placed yet | run R07 |
| Routing layers | tile M1 to M5, top M1 to M7 | tile: trial global route on M2 to M5 with no overflow; not detail-routed | run R06 |
| Static IR drop | 3% per rail: 0.6% tile, 2.4% top | not analysed yet | |
| Cells | about 26,000 a tile, 12,000 of the top's own | tile 36,407 synthesised, 37,504 placed; top 4,175 synthesised | runs R04, R06, R03 |
| West stream budget | input 400 ps, tready output 400 ps | constrained; not timed on a placed top yet | |
| East stream budget | output 355 ps | constrained; not timed on a placed top yet | |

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

Other targets: `make model` (model checks, vectors regenerated and compared),
`make sim` (every bench run on the RTL), `make place-tile` and `make
synth-top` (flow stages), `make four-state` (Icarus reset check). The build
folder `build/` may be a link to a cache folder; each flow stage is redone
when the content of its inputs changes.

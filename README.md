# Iskar-PME

Iskar-PME is the learned PatchMatch propagation engine of a multi-view depth
processor. A 256-bit AXI4-Stream from the NPU enters the west edge with
features, learned offsets, initial inverse depths and configuration. The top
(`iskar_pme`) loads six identical tile partitions (`iskar_tile`, eleven SRAMs
each), which refine the inverse depth of a 16 x 16-pixel reference tile by
scoring eight candidate depths per pixel against two source views, and merges
their depth and confidence onto a 64-bit valid-only stream at the east edge.
It is built in ASAP7 at 1.125 GHz, with scan shift at 200 MHz.

![Tile placement](runs/figures/tile_place.png)

The specification is in [doc/spec.rst](doc/spec.rst) and
[doc/interface.rst](doc/interface.rst); the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

RTL, reference model and testbench are complete at full size, and the bench
passes on the RTL. The tile is synthesised and placed on its designed
floorplan; the top is synthesised. Clock trees, routing, GDS and the full
sign-off run have not been made yet, so **the design is not signed off**.
Open items are listed in [signoff/pending](signoff/pending).

## Targets and results

Each measured figure names the run that gave it (see [runs/](runs/README.rst)).
Figures are from commit RESULT_COMMIT.

TARGET_TABLE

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

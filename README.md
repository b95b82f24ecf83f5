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

Both levels pass a whole run of the sign-off command: **SIGNOFF PASS**
for the tile (R58t, 28 checks, and R59t at the release bars) and for
the top (R59, 29 checks, with six tiles of R58t), on the databases of
R58 and R58t; every own step of `make signoff` passes on the same
databases (R59c), though each was run by make on its own and `make
signoff` has not run whole in one call, and the top has not been run at
the release bars. This README's figures come from the runs named. R55 rebuilt both levels by make from synthesis in an empty
build folder, on the RTL of commit 06179c6 (the assertions disarmed in
scan shift) and the flow of commit f9311b7 (the tiles' lead trimmed
against the top's registers at FF and SS, and a closing ECO stage at
both levels). R56 is the top rebuilt by make from R55's routed database
with the flow of commit 82e1c19, in which the closing ECO trims the
top's register tree as well (design review R29). R57 is the top's
closing ECO rerun by make from R56's ECO database with the flow of
commit 4231d33, in which the closing ECO repairs the input paths' hold
with an allowance for the tiles' clock offset (design review R30). R58
is the top's final stage rerun by make from R57's closing database with
the flow of commit aed0593, which fills the top's empty rows with a
22-site spacer ahead of the plain fillers (design review R31), so that
the layout holds 1.24 million instances rather than 8.0 million; the
tile's final stage reran with it and wrote the same database, and the
tile's whole run passes again on its GDS streamed anew (R58t). R59 is
the top's whole run on R58, at eight jobs with `--record` (115
minutes), which wrote the top's figures to `runs/signoff.csv`; nothing
was rebuilt for it. The top's figures below that name R53 or earlier
come from the RTL and flow before those changes. The runs are in [runs/](runs/README.rst).

Closed:

- Specification, reference model and test vectors; RTL of both levels
  at full size with `NUM_TILES` set to 6 from the cell counts (spec
  section 9). The bench passes all 12 runs on the RTL, among them
  `scan_shift_reset` (a scan shift with random `scan_in` while tiles
  compute and load, then the minimum reset and the packets again), and
  it holds every header to the edge at which interface section 4.2
  takes it, which catches mutant 21 when planted by hand. `make ci`
  passed in CI at the last landing (commit 28a60d5): the command's
  lock, design, bench, coverage and mutants checks on both levels (top:
  99.6% of lines and 99.5% of branches, every mutant and 15 of 20
  control mutants caught), the early constraint checks, the floorplan
  check and the merge proof. The surviving mutants are listed with
  their reasons in [doc/verification.rst](doc/verification.rst). RTL
  freeze is declared at commit 8ff739b, with three changes after it
  (below).
- Tile (R55, 8 threads): synthesis 36,197 cells (3,578 flip-flops, the
  same as before the scan-safe checks; the command's equivalence check
  proves the netlist synthesised from the earlier RTL equal to the new
  final netlist), **+10.2 ps setup at SS and +10.0 ps hold at FF** after
  the closing ECO, no slew, capacitance or fanout miss, 41,028 cells,
  8.4% SLVT, mean register latency 229.9 ps at FF and 358.7 ps at SS.
  Its whole sign-off run says **SIGNOFF PASS** (28 checks, 74 min at two
  jobs): the bench's 12 runs on the RTL and on the synthesised and final
  netlists, 100% of lines and branches, every mutant caught, IR drop
  0.439%. Its final stage reran for R58 and wrote the same database; on
  its GDS streamed anew the whole run says **SIGNOFF PASS** again (R58t,
  28 checks, 39 min at two jobs), and so does a run at the release bars,
  with nothing open (R59t, `--release`, 31 min at four jobs), whose
  record check finds each of the run's figures within its tolerance of
  the tile's rows of `runs/signoff.csv`, then those of run R22; a run
  with `--record` (R59u, SIGNOFF PASS, 27 checks) has since written the
  tile's current figures there.
- Top, the command's whole run on R58 with six tiles of R58t (R59,
  `make signoff-top TOP_SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`, 115 min):
  **SIGNOFF PASS**, 29 checks: setup +9.4 ps at SS and hold +9.9 ps at
  FF in both modes (slack, 30 items), every port register within 16.6 ps
  of the mean (clocks), IR drop 1.777% on VDD and 1.769% on VSS, drc on
  951 windows with no judged marker, routing and lvs with no open net
  and no short, and the bench, gatesim, coverage and mutants checks;
  its 17 figures are in `runs/signoff.csv`. The pending list holds no
  row at either level.
- The own steps of `make signoff` on R58 and R58t (R59c), each run by
  make as `make signoff` runs it: both floorplan checks, the four-state
  reset, the merge proof, the tile's scan shift, the clock match (every
  tile within 12.4 ps at FF and 8.3 ps at SS), flat timing from R59's
  exports (every mode and corner, with R58f's figures) and the IR sum
  (2.216% of 3%) pass; the top's scan shift passed on the same final
  netlists in R58x.
- Top (R57), to GDS: the closing ECO from R56's ECO database (-10.9 ps)
  gives **+9.4 ps setup at SS and +9.9 ps hold at FF** in the final
  reports, 11,348 cells, 8.0% SLVT; every input path holds at least
  25.6 ps at FF at the top alone. `make clock-match` on the final database passes: every
  tile's registers within 12.4 ps of the top's at FF and 8.3 ps at SS
  (design review R7, 30 ps). The command's levels, equiv, rtl and
  gatesim checks pass on R57 (R57q, R57g: the bench's 12 runs on the
  synthesised and the final netlist); its lock, design, bench, coverage
  and mutants checks pass on the RTL and bench (R55c).
- Top (R58), R57's closing database with the new fill: 675,403 spacers
  (DECAPx10, 22 sites) and 525,058 plain fillers, **1,237,914
  instances** against R57's 7,990,521, the same final reports (+9.4 ps
  and +9.9 ps). make clock-match (R58m) and the top's scan shift
  simulation (R58x, 26 chains, 23,387 scan flops) pass with R57's
  figures.
- The command's whole run on R58 at three jobs (R58w, with the tile of
  R58t), stopped after 79 minutes in its routing and drc checks: the
  other **25 checks passed**: lock, size, structure, design, equiv,
  bench, rtl, coverage, gatesim, placement, crossings, grid, macros,
  lvs, mutants, parasitics, electrical, slack (30 items), corners,
  power, constrained, clocks, exceptions, sdc and ir. lvs and macros
  had not judged a routed top since R44: every earlier run that held
  them had ended for memory, the last on R57 at one job with the
  command's own process at 46 GB (R57w). On R58 alone (R58v) they pass
  in 22 minutes: 0 of 11,914 nets open, 0 shorts, no n-well without a
  tap, every port labelled, the GDS holding the database. The top's
  static IR drop, with the six tiles' 116 mW each, is **1.78% on VDD
  and 1.77% on VSS** at the bumps (R58r; 2.4% allowed), where R52 had
  dropped 12.625% on VSS before the grid's fix (design review R26).
  R58l's ir check had read 0.48% and 0.44%: it ran while the tile's
  whole run R58t was rewriting its folder, and counted 11.5 mW, the
  top's own cells alone, where R58r counts 709 mW.
- The command's timing part on R57 (R57s): **setup +9.4 ps at SS and
  hold +9.9 ps at FF**, every timing item of both modes at the three
  corners passing; clocks passes (every port register within 16.6 ps of
  the mean at SS, against 44.4 ps); electrical, sdc, constrained,
  exceptions, corners, parasitics, placement, structure, crossings and
  size pass.
- Flat timing across both levels on R57 with six tiles of R55 (R57f):
  every mode and corner passes with the flat session's reference clock
  unchanged (the mean over all registers): func hold +8.1 ps at FF and
  setup +8.0 ps at SS, shift hold +8.1 ps and setup +76.0 ps. On R56 it
  had failed func hold at FF by 0.7 ps on three west inputs, which the
  input hold allowance mends (design review R30).
- The top's scan shift simulation on R57's final netlists with six tiles
  of R55 passes (R57x: 26 chains, 23,387 scan flops).
- The command's drc check on R57, run alone (R57d, 115 min): **passes**,
  the GDS holding every cell, wire, via and pin of the database, the
  deck's 258 rules run on 951 of the die's 4,753 windows, no judged
  marker; 1,545,264 markers lie in the 19 rules that the command lists
  as broken by stock blocks too and does not judge. Its earlier runs on
  the top had all ended for memory beside other runs; the pending row
  that kept it open is removed. On R58, with the wide spacers, it
  passes again (R58r, 59 min at twelve jobs, the same stock markers),
  and so does the routing check: 0 of 11,912 signal nets open, 0
  shorts, 0 router violations, no signal wire on M1.
- The top's earlier synthesised netlist (4,601 cells, before the
  scan-safe checks) is proved equal to R55's final netlist by the
  command's equivalence check (R55o); R57's final netlist is proved
  equal to its synthesised one (R57q), which is R55's.
- Locked cell counts: 26,000 for the tile and 12,000 for the top, the
  requirements' estimates; the synthesised counts (36,197 and 4,615)
  lie within the size check's 1.5 times.

Open:

- `make signoff` has not run whole in one call, nor from an empty build
  folder: its steps have each passed on R58 and R58t (R58t, R59, R59c,
  R58x),
  run one by one. The top's whole run takes about two hours at eight
  jobs (R59), now the default of `TOP_SIGNOFF_JOBS`, and wants the
  machine to itself; the tile's about 40 minutes.
- The top has not been run at the release bars (`--release`); the tile
  has (R59t).
- Weaknesses: the top's ECO and closing stages are not byte-reproducible
  at fourteen threads: rerun by make (R59e), each wrote the same DEF and
  SPEF but a database differing in about 6,000 bytes outside them, so
  the top's final stage then reran (the tile's stages wrote the same
  bytes); the closing ECO trims the register
  tree in its first round only, since the detailed router crashed after
  a later round had destroyed routed clock cells (R56), and the lead
  trim's own buffer removal in a later round may meet the same crash
  (none was needed on R56 or R57). The input hold allowance rests on
  the tiles' offset at FF that R7 allows (30 ps); where an input path's
  setup at SS has less than the setup margin to give, it keeps less
  allowance (on R57 every input path keeps all of it: +6.2 ps with the
  allowance on the closing ECO's last extraction). The wide spacer's
  1.08 um margin rests on the router's M1 lying at the cells' pins
  (signals route on M2 and above); the routing check judges it afresh.
  The tile's SPEF header carries the time it was written, so a rerun of
  the tile's final stage that writes the same database still rewrites
  the tile's views (R58: the same bytes) and, by date, streams its GDS
  again; the new GDS file then needs a tile run that passes drc and lvs
  on it before the top's lvs takes it (R58t).

## Targets and results

Each measured figure names the run that gave it (see [runs/](runs/README.rst)).
Runs R22 to R32 use the RTL of commit 0380eb1, and R33 and R34 that of
8ff739b (the tile's RTL is the same in both); the flow scripts are those
named in the run table. Rows that name older runs keep their
figures until a newer run measures them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, tile | 888 ps at SS with 5% OCV, 27 ps setup uncertainty | placed +51.2 ps; clock tree +26.6 ps; routed +4.7 ps (R22); after the ECO stage's three rounds +14.0 ps, extracted (R37); sign-off slack passes (R41); rebuilt on the RTL with the scan-safe checks, after the closing ECO +10.2 ps, extracted (R55) | runs R22, R37, R41, R55 |
| Core clock, top | 888 ps, placed within 44 ps | placed, ideal clock, after the repair stage: +1.1 ps WNS, 0 TNS (R42e; -138.0 ps before it); routed by make from it, with the tiles' lead trim: final, extracted, -51.8 ps WNS, TNS -175.2 ps (R43); with the register trim as well, -89.8 ps, TNS -2,673.8 ps in the flow's report, -62.8 ps in the command's slack check (R44, R44s). Earlier routed top R33: -31.1 ps, sign-off slack the same (R38). Rebuild R49 (new grid, fixed result registers, kept OR): -137.4 ps after the placement repair stage, -153.1 ps after the clock tree (reset synchroniser to the far distribution registers), -381.3 ps on global-route parasitics before any repair there, -381.1 ps on the routed wires, extracted; its ECO stage stopped twice (R49, R49e). Rebuild R51 (reset under the first pin channel): -100.7 ps after the placement repair stage, -171.3 ps after the clock tree, -341.6 ps on global-route parasitics before any repair (west reset stage to the load bus's west clock gate). Rebuild R52 (load registers fixed by their tiles' pins): +1.8 ps after the placement repair stage, -71.7 ps on the global route before repair, final, extracted, **-91.8 ps**, TNS -2,240 ps (west inputs to the skid registers). With the closing ECO on R52's ECO database (R53): final, extracted, **-3.2 ps**, one endpoint (a west input to the skid); the command's slack check the same (R53s). Rebuild R55 (scan-safe checks, lead trim in the closing ECO): -79.9 ps on the global route, -10.9 ps after the ECO stage, final, extracted, **+11.1 ps**, the command's slack check the same (R55s). R56 (register tree trimmed in the closing ECO, from R55's route): final **+9.4 ps**, the command's slack check the same (R56s). R57 (input hold allowance in the closing ECO, from R56's ECO database): final **+9.4 ps**, the command's slack check the same (R57s). R58 (R57's closing database with the new fill): final **+9.4 ps**, the command's slack check passes (R58w), and in the top's whole run, which passes (R59), +9.4 ps | runs R42e, R43, R44, R33, R38, R49, R51, R52, R53, R53s, R55, R55s, R56, R56s, R57, R57s, R58, R58w, R59 |
| Hold at FF, tile | 8 ps uncertainty | clock tree +9.1 ps (R22); after the ECO stage +7.8 ps extracted (1,709 hold buffers); +10.0 ps after the closing ECO (1,817 hold buffers, R55) | runs R22, R37, R55 |
| Hold at FF, top | 8 ps uncertainty | final, extracted, one corner a session: -33.1 ps, TNS -961.1 ps (2,690 hold buffers), west inputs to the skid registers, against a reference register picked before the extraction (R43); -9.6 ps at two endpoints (3,123 hold buffers, R44); +7.2 ps (2,705 hold buffers, R52); +7.2 ps after the closing ECO, every hold item of the command passing (2,705 hold buffers, R53, R53s); +8.9 ps final (2,601 hold buffers, R55, the command's the same, R55s); +9.6 ps final (2,654 hold buffers, R56, the command's the same, R56s); +9.9 ps final, every input path at least 25.6 ps (2,934 hold buffers, R57, the command's the same, R57s); +9.9 ps final on R58, the command's slack check passing (R58w), +9.9 ps in the top's whole run (R59) | runs R43, R44, R52, R53s, R55, R55s, R56, R56s, R57, R57s, R58, R58w, R59 |
| SRAM clock lead at FF (design review R6) | at least 45 ps | 60.1 to 76.2 ps on the final extracted wires | run R32, final report |
| Top register latency against the tiles' (R7) | within 30 ps | final routed tree of R29: tiles clocked 25 to 87 ps after the top's registers at FF; R33, with a 55 ps allowance: tiles 41 to 82 ps before them at FF, 76 to 128 ps at SS; the ECO stage's lead trim on a copy of R33 took every tile to within 5.3 ps, centred over FF and SS, as measured before the reroute (R39), and through make on R43 every tile to within 3.7 ps. Port registers: up to 92.6 ps from their mean at SS, against 44.4 ps (R38); on R43 the skid registers 73.9 ps after the mean reference at FF; the register trim of the ECO stage: within 27.2 ps at FF and 26.7 ps at SS on a copy of R33, before the reroute (R43t); on R44 the command's clocks check passes, port registers within 22.2 ps of the mean at SS, TT and FF (R44s); on R53 the command's clocks check passes, port registers within 24.4 ps of the mean at SS, TT and FF (R53s), but R7 is missed: the tiles' registers are clocked 18.6 to 33.9 ps ahead of the top's at FF and 26.1 to 65.3 ps at SS (R53's final reports against R53t's); on R55's final database every tile within 7.6 ps at FF and 5.9 ps at SS (`make clock-match`, after the closing ECO's trim), but the command's clocks check fails: 45 east port registers 79.9 ps ahead of the mean at SS, against 44.4 ps (R55s); on R56, with the register tree trimmed in the closing ECO, every tile within 12.6 ps at FF and 11.7 ps at SS (R56m) and every port register within 19.1 ps of the mean at SS, 13.7 ps at TT and 13.0 ps at FF (R56s, clocks passes); on R57 every tile within 12.4 ps at FF and 8.3 ps at SS (R57m) and every port register within 16.6 ps of the mean at SS, 14.9 ps at TT and 15.3 ps at FF (R57s, clocks passes); on R58 the same tile figures (R58m, R59c) and the command's clocks check passes (R58w; R59: every port register within 16.6 ps of the mean at SS, 14.9 ps at TT and 15.3 ps at FF) | runs R29, R33, R38, R39, R43, R43t, R44s, R53s, R55, R55s, R56m, R56s, R57m, R57s, R58m, R58w, R59, R59c |
| Scan shift clock | 5.0 ns | tile in shift mode: setup +2.25 ns at SS, hold +7.8 ps at FF (R35); top in shift mode, the command's slack check on R44: setup +228.9 ps at SS (`rst_n` to the synchroniser), hold -9.6 ps at FF on one scan input (R44s); on R53 every shift item passes: setup +79.5 ps at SS (`rst_n` to the synchroniser), hold +7.2 ps at FF (R53s); on R56 every shift item passes: setup +76.0 ps at SS (`rst_n` to the synchroniser), hold +9.6 ps at FF (R56s); on R57 every shift item passes (R57s); on R58 every shift item passes (R58w, R59: setup +76.0 ps at SS, hold +9.9 ps at FF) | runs R35, R44s, R53s, R56s, R57s, R58w, R59 |
| Throughput | at least 155 pixels per 1,000 cycles, 24 per tile | 156.7, 26.1 per tile (6 tiles) | `make sim`, workload run |
| Latency, offset read to winner write | at most 44 cycles | 36 cycles, held by an RTL assertion in every bench run | spec section 4.1 |
| Bench | every run passes | 12 of 12 runs pass on the RTL | `make sim` |
| Coverage | 90% of lines and branches | tile 100% and 100%; top 99.5% and 99.5%, also on the RTL with the tile result registers (make ci at 1ca5320) | signoff coverage, both levels |
| SLVT share | at most 32% of cells | tile 9.4% routed, 8.4% final (R55); top 10.9% final (R43), 1.8% placed (R42e); 8.3% placed, 13.3% after the clock tree (R49); 8.7% final (R52); 10.9% after the closing ECO (R53); 8.2% final (R55); 8.3% final (R56); 8.0% final (R57, R58) | runs R37, R43, R42e, R49, R52, R53, R55, R56, R57, R58 |
| Tile outline | about 3:2, 52% utilization | 156.06 x 232.20 um core (1.49:1), 54.8% with taps routed | run R22 |
| Top outline | about 2:1, channels at most 12 um | 964.3 x 484.9 um die (1.99:1), channels 11.99, 11.88 and 2.97 um | runs R07, R15 |
| Routing layers | tile M1 to M5, top M1 to M7 | tile routed on M2 to M5 with no router marker, sign-off routing and DRC pass; top routed on M2 to M7 with no router marker, sign-off routing passes on R29; R43 routed by make with no router marker, sign-off routing not yet reported on it; R44's passes the command's routing check (R47); R49 routed on M2 to M7 with one router marker; R52 routed and through its ECO rounds with no router marker, sign-off routing not yet run on it; R53's closing ECO rounds left no router marker, sign-off routing not run on it; R55's and R56's routes and ECO rounds and R57's closing rounds left no router marker, the command's routing check on R55 ended by the out-of-memory killer at 24.9 GB (R55r), not run on R56 or R57; the command's drc check passes on R57 (R57d); on R58 the command's routing check passes (0 of 11,912 signal nets open, 0 shorts, 0 router violations, no signal wire on M1 or above M7) and so does its drc check (951 windows, no judged marker, 1,545,264 stock markers not judged), in R58r, and both again in the top's whole run R59 | runs R32, R35, R33, R31b, R43, R47, R49, R52, R53, R55r, R56, R57, R57d, R58r, R59 |
| Static IR drop | 3% per rail: 0.6% tile, 2.4% top | tile 0.447% (R45); top, VDD only, the ir check's analysis before its verdict: 22.19% worst, 3.4% on average (R45p); new grid, estimate with the tiles' power alone (not the command's check): 1.77% (R47i); top on R52 (R52p), the command's ir check: VSS 12.625%, all on the two spine-channel rails that the grid did not strap over the tiles (design review R26), VDD not analysed; on R55 (grid of R26) the command's grid and power checks pass and its ir session was ended for memory before its verdict (R55p); tile 0.439% (R55, R58t); top on R58, the command's ir check passes (R58w, R58r): **1.78% on VDD and 1.77% on VSS** at the bumps with the tiles' power (R58r; R58l's 0.48% and 0.44% left the tiles' power out, since it ran while the tile's run folder was being rewritten); the same in the top's whole run R59 | runs R45, R45p, R47i, R52p, R55p, R55, R58t, R58l, R58w, R58r, R59 |
| Cells | about 26,000 a tile, 12,000 of the top's own | tile 36,422 synthesised, 41,024 routed; on the RTL with the scan-safe checks 36,197 synthesised, 41,028 final (R55), top 4,615 synthesised (R55); top 4,209 synthesised, 8,740 placed (R42e), 12,673 final (R44); with the tile result registers 4,589 synthesised (R46); with the kept OR 4,607 synthesised, 10,302 placed, 13,753 after the clock tree (R49); 4,601 synthesised, 12,002 after the placement repair stage, 15,575 after the clock tree (R51); 7,903 after the placement repair stage, 11,284 final (R52); 10,994 final (R55); 11,069 final (R56); 11,348 final (R57, R58; on R58 1,237,914 instances with taps, spacers and fillers, against R57's 7,990,521) | runs R37, R42e, R44, R46, R49, R51, R52, R55, R56, R57, R58 |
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
seen to fail on a broken input (its self-test target).

| Check | Target | Result |
|---|---|---|
| Scan shift simulation | every chain shifts a pattern end to end | tile of R58t (R59c, 43 s): 4 chains of 895, 895, 895 and 893, pass; top of R58 with six tiles of R58t (R58x, 5.5 min): 26 chains, 23,387 scan flops, pass, the same chains as R57's; top of R57 with six tiles of R55 (`make scan-shift-top`, R57x, 1,024 cycles, 9 min to run): 26 chains, 23,387 scan flops, pass, the same chains as R56's; top of R56 with six tiles of R55 (R56x): 26 chains, 23,387 scan flops, pass, the top's two chains (960 and 959) matching the placement stage's chain report; top of R52 with six tiles of R51 (`make scan-shift LEVEL=iskar_pme`, run alone, 18 min): 26 chains, 23,387 scan flops, pass, the top's two chains (959 and 960) matching the placement stage's chain report; in make signoff (R45): tile 4 chains of 895, 895, 895 and 893, pass; top of R44 with six tiles of R37, 26 chains, 23,228 scan flops, pass (the cross-check against the flow's chain report did not run: the top's place-stage log of R42 no longer holds it) |
| Four-state reset simulation (R2) | no control output unknown after reset | pass on the RTL (R59c, 54 s); pass in make signoff (R45), two resets and no packets, 73 cycles checked; a run with packets takes hours in Icarus |
| Floorplan check | outlines, channels, pin sides, layers, SLVT, chains | on the final databases of R58t and R58 (R59c), both pass every item; tile pass (placed tile, in CI); top pass, every item, on the repaired placement of R42e and of the rebuild R49 |
| Flat timing | both levels' netlists and SPEFs, both modes | from the exports of the whole runs R59 and R58t (R59c): **every mode and corner passes** with R58f's figures; R58 with six tiles of R58t (R58f, from the stopped whole run R58w's exports): **every mode and corner passes** with R57f's figures; R57 with six tiles of R55, on the command's own exports and extractions (R57f): **every mode and corner passes**, func hold +8.1 ps at FF and setup +8.0 ps at SS, shift hold +8.1 ps and setup +76.0 ps, no input port among the 20 worst hold paths; R56 (R56f): func hold at FF failed, -0.7 ps at three west inputs to the skid registers (+9.6 ps in the top alone), mended by the closing ECO's input hold allowance (design review R30); R55 (R55f): every mode and corner passes, func hold +5.1 ps at FF; R53 (R53f): func hold -19.6 ps at FF (163 endpoints), when the tiles led the top's registers by up to 33.9 ps at FF. The flat session counts the port budgets from the mean over all registers, the tiles' among them, where the specification counts from the top's own registers |
| Clock match (R7) | every tile's register latency within 30 ps of the top's, at FF and SS | pass on R58's final database: within 12.4 ps at FF and 8.3 ps at SS (R58m, and again in R59c), as on R57's (R57m); on R56's, within 12.6 ps and 11.7 ps (R56m); on R55's, within 7.6 ps and 5.9 ps; on R53 the figures read from its final reports miss it by up to 35.3 ps at SS |
| IR sum | tile plus top at most 3% | pass with its default, the two levels' whole runs (R59c): 0.439% (tile, R58t) + 1.777% (top, R59) = **2.216%**; the same with the report of R58r |
| Merge proof | the tile result merge gives the frozen merge's east port | pass by k-induction (SymbiYosys, Yices), in make ci and make signoff, and in R59c; its self-test sees it fail with tiles 2 and 5 on channel 0's reset |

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

{
  "top": "iskar_tile",
  "files": [
    "rtl/iskar_pkg.sv",
    "rtl/iskar_clock_gate.sv",
    "rtl/iskar_sram_256x128.sv",
    "rtl/iskar_sram_256x64.sv",
    "rtl/tile/iskar_tile_adder.sv",
    "rtl/tile/iskar_tile_checks.sv",
    "rtl/tile/iskar_tile_compressor.sv",
    "rtl/tile/iskar_tile_config.sv",
    "rtl/tile/iskar_tile_correlator.sv",
    "rtl/tile/iskar_tile_interpolator.sv",
    "rtl/tile/iskar_tile_neighbour.sv",
    "rtl/tile/iskar_tile_projection.sv",
    "rtl/tile/iskar_tile_readout.sv",
    "rtl/tile/iskar_tile_score.sv",
    "rtl/tile/iskar_tile_sequencer.sv",
    "rtl/tile/iskar_tile_taps.sv",
    "rtl/tile/iskar_tile_winner.sv",
    "rtl/iskar_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iskar_pme_tb",
    "files": [
      "rtl/iskar_reset_sync.sv",
      "rtl/top/iskar_top_busy.sv",
      "rtl/top/iskar_top_decoder.sv",
      "rtl/top/iskar_top_load_bus.sv",
      "rtl/top/iskar_top_merge.sv",
      "rtl/top/iskar_top_reset.sv",
      "rtl/top/iskar_top_skid.sv",
      "rtl/iskar_pme.sv",
      "tb/iskar_pme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=edge",
      "+test=limits",
      "+test=malformed",
      "+test=round",
      "+test=gaps +seed=1",
      "+test=reset_packet",
      "+test=reset_compute",
      "+test=reset_readout",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+5",
      "+test=scan_shift_reset"
    ],
    "instance": "dut.u_tile_0"
  },
  "spec": "doc/spec.rst",
  "model": "model/iskar_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iskar_tile.cfg.tcl",
    "sdc": [
      "constraints/iskar_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": 156.7
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "caprx_tile",
  "files": [
    "rtl/caprx_pkg.sv",
    "rtl/caprx_clock_gate.sv",
    "rtl/caprx_gated_register.sv",
    "rtl/caprx_csa_tree.sv",
    "rtl/caprx_product_sum.sv",
    "rtl/caprx_saturate.sv",
    "rtl/caprx_tile_filter.sv",
    "rtl/caprx_tile_equalizer.sv",
    "rtl/caprx_tile_slicer.sv",
    "rtl/caprx_tile_taps.sv",
    "rtl/caprx_tile_reference.sv",
    "rtl/caprx_tile_config.sv",
    "rtl/caprx_tile_valid.sv",
    "rtl/caprx_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "caprx_tile_tb",
    "files": ["tb/caprx_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": ["+case=tile_workload", "+case=tile_train", "+case=tile_stalls", "+case=tile_config",
                 "+case=tile_reset", "+case=tile_saturation", "+case=tile_random", "+case=tile_gaps",
                 "+case=tile_tap_write"]
  },
  "spec": "doc/specification.rst",
  "model": "model/caprx_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/caprx_tile/config.mk", "sdc": ["constraints/caprx_tile/flow.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

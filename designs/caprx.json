{
  "top": "caprx",
  "files": [
    "rtl/caprx_pkg.sv",
    "rtl/caprx_clock_gate.sv",
    "rtl/caprx_sync2.sv",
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
    "rtl/caprx_tile.sv",
    "rtl/caprx_reset_sync.sv",
    "rtl/caprx_lane_input.sv",
    "rtl/caprx_prbs.sv",
    "rtl/caprx_ring_node.sv",
    "rtl/caprx_ring_bridge_ring.sv",
    "rtl/caprx_ring_bridge_clk.sv",
    "rtl/caprx_config_bus.sv",
    "rtl/caprx_top_registers.sv",
    "rtl/caprx_mse_monitor.sv",
    "rtl/caprx_output_pack.sv",
    "rtl/caprx_dac_stage.sv",
    "rtl/caprx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "caprx_tb",
    "files": [
      "tb/caprx_tb_ring.sv",
      "tb/caprx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=train",
      "+test=ring +seed=1",
      "+test=ring +seed=6",
      "+test=resets +seed=2",
      "+test=bridge_main +seed=3",
      "+test=bridge_main +seed=7",
      "+test=bridge_ring +seed=4",
      "+test=bridge_ring +seed=9 +read_back",
      "+test=dac +seed=5",
      "+test=stalls +seed=6",
      "+test=stalls +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/caprx_model.py",
  "macros": [
    "caprx_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/caprx/config.mk",
    "sdc": [
      "constraints/caprx/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

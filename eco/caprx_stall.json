{
  "top": "caprx",
  "files": [
    "build/stall/src/rtl/caprx_pkg.sv",
    "build/stall/src/rtl/caprx_clock_gate.sv",
    "build/stall/src/rtl/caprx_sync2.sv",
    "build/stall/src/rtl/caprx_gated_register.sv",
    "build/stall/src/rtl/caprx_csa_tree.sv",
    "build/stall/src/rtl/caprx_product_sum.sv",
    "build/stall/src/rtl/caprx_saturate.sv",
    "build/stall/src/rtl/caprx_tile_filter.sv",
    "build/stall/src/rtl/caprx_tile_equalizer.sv",
    "build/stall/src/rtl/caprx_tile_slicer.sv",
    "build/stall/src/rtl/caprx_tile_taps.sv",
    "build/stall/src/rtl/caprx_tile_reference.sv",
    "build/stall/src/rtl/caprx_tile_config.sv",
    "build/stall/src/rtl/caprx_tile_valid.sv",
    "build/stall/src/rtl/caprx_tile.sv",
    "build/stall/src/rtl/caprx_reset_sync.sv",
    "build/stall/src/rtl/caprx_lane_input.sv",
    "build/stall/src/rtl/caprx_prbs.sv",
    "build/stall/src/rtl/caprx_ring_node.sv",
    "build/stall/src/rtl/caprx_ring_bridge_ring.sv",
    "build/stall/src/rtl/caprx_ring_bridge_clk.sv",
    "build/stall/src/rtl/caprx_config_bus.sv",
    "build/stall/src/rtl/caprx_stall_counter.sv",
    "build/stall/src/rtl/caprx_top_registers.sv",
    "build/stall/src/rtl/caprx_mse_monitor.sv",
    "build/stall/src/rtl/caprx_output_pack.sv",
    "build/stall/src/rtl/caprx_dac_stage.sv",
    "build/stall/src/rtl/caprx.sv"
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
      "build/stall/src/tb/caprx_tb_ring.sv",
      "build/stall/src/tb/caprx_tb.sv"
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
      "+test=dac +seed=5 +stall_count",
      "+test=stalls +seed=6",
      "+test=stalls +seed=11 +stall_count +stall_saturation"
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

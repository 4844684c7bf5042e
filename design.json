{
  "top": "zrop",
  "files": [
    "rtl/zrop_pkg.sv",
    "rtl/zrop_reset_sync.sv",
    "rtl/zrop_clock_gate.sv",
    "rtl/zrop_sram_tag.sv",
    "rtl/zrop_sram_stripe.sv",
    "rtl/zrop_sram_raw.sv",
    "rtl/zrop_quad_in.sv",
    "rtl/zrop_tile_cache.sv",
    "rtl/zrop_lane.sv",
    "rtl/zrop_merge.sv",
    "rtl/zrop_raw_store.sv",
    "rtl/zrop_fill_evict.sv",
    "rtl/zrop_mask_out.sv",
    "rtl/zrop_xbus.sv",
    "rtl/zrop_csr_axi.sv",
    "rtl/zrop_csr.sv",
    "rtl/zrop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zrop_tb",
    "files": [
      "model/zrop_ref_pkg.sv",
      "tb/zrop_tb_pkg.sv",
      "tb/zrop_l2_model.sv",
      "tb/zrop_color_model.sv",
      "tb/zrop_tb.sv"
    ],
    "inc": [],
    "defines": {
      "ZROP_LANES": "6"
    },
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=same_tile",
      "+test=raw_evict",
      "+test=random_state +seed=1",
      "+test=random_state +seed=2",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=drain",
      "+test=axi_core_reset_edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/zrop_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/zrop_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

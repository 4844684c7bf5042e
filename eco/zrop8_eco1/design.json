{
  "top": "zrop",
  "files": [
    "build/zrop8_eco1/checkout/rtl/zrop_pkg.sv",
    "build/zrop8_eco1/checkout/rtl/zrop_reset_sync.sv",
    "build/zrop8_eco1/checkout/rtl/zrop_clock_gate.sv",
    "build/zrop8_eco1/checkout/rtl/zrop_sram_tag.sv",
    "build/zrop8_eco1/checkout/rtl/zrop_sram_stripe.sv",
    "build/zrop8_eco1/checkout/rtl/zrop_sram_raw.sv",
    "build/zrop8_eco1/checkout/rtl/zrop_quad_in.sv",
    "build/zrop8_eco1/checkout/rtl/zrop_tile_cache.sv",
    "build/zrop8_eco1/checkout/rtl/zrop_lane.sv",
    "build/zrop8_eco1/checkout/rtl/zrop_merge.sv",
    "build/zrop8_eco1/checkout/rtl/zrop_raw_store.sv",
    "build/zrop8_eco1/checkout/rtl/zrop_fill_evict.sv",
    "build/zrop8_eco1/checkout/rtl/zrop_mask_out.sv",
    "build/zrop8_eco1/checkout/rtl/zrop_xbus.sv",
    "build/zrop8_eco1/checkout/rtl/zrop_csr_axi.sv",
    "build/zrop8_eco1/checkout/rtl/zrop_csr.sv",
    "build/zrop8_eco1/checkout/rtl/zrop.sv"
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
      "build/zrop8_eco1/checkout/model/zrop_ref_pkg.sv",
      "build/zrop8_eco1/checkout/tb/zrop_tb_pkg.sv",
      "build/zrop8_eco1/checkout/tb/zrop_l2_model.sv",
      "build/zrop8_eco1/checkout/tb/zrop_color_model.sv",
      "build/zrop8_eco1/checkout/tb/zrop_tb.sv"
    ],
    "inc": [],
    "defines": {
      "ZROP_LANES": "8"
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
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=drain",
      "+test=counter_alias",
      "+test=axi_core_reset_edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/zrop8_eco1/checkout/model/zrop_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zrop8.mk",
    "sdc": [
      "constraints/zrop_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "ZROP_LANES": "8"
  }
}

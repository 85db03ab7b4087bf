{
  "top": "needlefish_na",
  "files": [
    "build/needlefish_na/fifth/rtl/nf_pkg.sv",
    "build/needlefish_na/fifth/rtl/nf_bank_switch.sv",
    "build/needlefish_na/fifth/rtl/nf_clock_gate.sv",
    "build/needlefish_na/fifth/rtl/nf_combine_queue.sv",
    "build/needlefish_na/fifth/rtl/nf_config_port.sv",
    "build/needlefish_na/fifth/rtl/nf_crossbar.sv",
    "build/needlefish_na/fifth/rtl/nf_expander.sv",
    "build/needlefish_na/fifth/rtl/nf_ingress.sv",
    "build/needlefish_na/fifth/rtl/nf_landing_unit.sv",
    "build/needlefish_na/fifth/rtl/nf_lane_skid.sv",
    "build/needlefish_na/fifth/rtl/nf_reset_sync.sv",
    "build/needlefish_na/fifth/rtl/nf_round_robin.sv",
    "build/needlefish_na/fifth/rtl/nf_route_lookup.sv",
    "build/needlefish_na/fifth/rtl/nf_sram_counter.sv",
    "build/needlefish_na/fifth/rtl/nf_sram_route.sv",
    "build/needlefish_na/fifth/rtl/needlefish_na.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "needlefish_na_tb",
    "files": [
      "build/needlefish_na/fifth/tb/nf_ref_model.sv",
      "build/needlefish_na/fifth/tb/needlefish_na_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=3",
      "+test=latency +seed=1",
      "+test=reset +seed=1",
      "+test=config +seed=1",
      "+test=saturation +seed=1",
      "+test=drains +seed=1",
      "+test=oneword +seed=1",
      "+test=contention +seed=1",
      "+test=saturated +seed=1",
      "+test=fifth +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/needlefish_na/fifth/tb/nf_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "eco/sdc/func.sdc",
      "eco/sdc/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_landing_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "needlefish_na",
  "files": [
    "lp/rtl/nf_pkg.sv",
    "lp/rtl/nf_bank_switch.sv",
    "lp/rtl/nf_clock_gate.sv",
    "lp/rtl/nf_combine_queue.sv",
    "lp/rtl/nf_config_port.sv",
    "lp/rtl/nf_crossbar.sv",
    "lp/rtl/nf_expander.sv",
    "lp/rtl/nf_ingress.sv",
    "lp/rtl/nf_landing_unit.sv",
    "lp/rtl/nf_lane_skid.sv",
    "lp/rtl/nf_reset_sync.sv",
    "lp/rtl/nf_round_robin.sv",
    "lp/rtl/nf_route_lookup.sv",
    "lp/rtl/nf_sram_counter.sv",
    "lp/rtl/nf_sram_route.sv",
    "lp/rtl/needlefish_na.sv"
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
      "build/needlefish_na/lp/tb/nf_ref_model.sv",
      "build/needlefish_na/lp/tb/needlefish_na_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=latency +seed=1",
      "+test=reset +seed=1",
      "+test=config +seed=1",
      "+test=saturation +seed=1",
      "+test=drains +seed=1",
      "+test=oneword +seed=1",
      "+test=contention +seed=1",
      "+test=saturated +seed=1",
      "+test=fifth +seed=1",
      "+test=halves +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/needlefish_na/lp/tb/nf_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lp/config.mk",
    "sdc": [
      "flow/compact/sdc/func.sdc",
      "flow/compact/sdc/shift.sdc"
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

{
  "top": "needlefish_na",
  "files": [
    "rtl/nf_pkg.sv",
    "rtl/nf_bank_switch.sv",
    "rtl/nf_clock_gate.sv",
    "rtl/nf_combine_queue.sv",
    "rtl/nf_config_port.sv",
    "rtl/nf_crossbar.sv",
    "rtl/nf_expander.sv",
    "rtl/nf_ingress.sv",
    "rtl/nf_landing_unit.sv",
    "rtl/nf_lane_skid.sv",
    "rtl/nf_reset_sync.sv",
    "rtl/nf_round_robin.sv",
    "rtl/nf_route_lookup.sv",
    "rtl/nf_sram_counter.sv",
    "rtl/nf_sram_route.sv",
    "rtl/needlefish_na.sv"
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
      "tb/nf_ref_model.sv",
      "tb/needlefish_na_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=latency +seed=1",
      "+test=reset +seed=1",
      "+test=config +seed=1",
      "+test=saturation +seed=1",
      "+test=drains +seed=1",
      "+test=oneword +seed=1",
      "+test=contention +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/nf_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc",
      "flow/sdc/shift.sdc"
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

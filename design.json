{
  "top": "cartmel_ofe",
  "files": [
    "rtl/ofe_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/clk_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/lane_ingress.sv",
    "rtl/ts_map.sv",
    "rtl/fit_accum.sv",
    "rtl/fit_solve.sv",
    "rtl/flow_quant.sv",
    "rtl/vote_gen.sv",
    "rtl/ofe_lane.sv",
    "rtl/vote_rx.sv",
    "rtl/vote_xbar.sv",
    "rtl/hist_bank.sv",
    "rtl/hist_drain.sv",
    "rtl/ofe_hist.sv",
    "rtl/link_stage.sv",
    "rtl/ev_router.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/hist_out.sv",
    "rtl/cartmel_ofe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cartmel_ofe_tb",
    "files": [
      "model/ofe_model_pkg.sv",
      "tb/block_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=directed",
      "+test=window",
      "+test=backpressure",
      "+test=edges",
      "+test=config",
      "+test=resets",
      "+test=saturate",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ofe_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "ofe_lane",
    "ofe_hist"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/cartmel_ofe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_mevents_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RETIMAC: REal-TIme Motion Analysis Chip"
    ]
  }
}

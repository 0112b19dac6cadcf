{
  "top": "sic_cluster",
  "files": [
    "rtl/sic_cluster.sv",
    "rtl/sic_cluster_loader.sv",
    "rtl/sic_cluster_estimates.sv",
    "rtl/sic_mac_lane.sv",
    "rtl/sic_demapper.sv",
    "rtl/sic_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.017,
      "target_ns": 1.017
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sic_tb",
    "files": [
      "rtl/sic_sync.sv",
      "rtl/sic_reset_sync.sv",
      "rtl/sic_skid_slice.sv",
      "rtl/sic_station.sv",
      "rtl/sic_soft_map.sv",
      "rtl/sic_damping.sv",
      "rtl/sic_unit_reg.sv",
      "rtl/sic_hub_loader.sv",
      "rtl/sic_hub.sv",
      "rtl/sic_config_cdc.sv",
      "rtl/sic_apb_regs.sv",
      "rtl/sic_ingress.sv",
      "rtl/sic_sequencer.sv",
      "rtl/sic_egress.sv",
      "rtl/sic_rt_monitor.sv",
      "rtl/sic_top_binder.sv",
      "rtl/sic_top.sv",
      "tb/sic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_cluster0",
    "plusargs": [
      "+test=workload",
      "+test=iterations",
      "+test=modswitch",
      "+test=priors",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=registers",
      "+test=backpressure +seed=2",
      "+test=reset_core +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sic_cluster/config.mk",
    "sdc": [
      "constraints/sic_cluster.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

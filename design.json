{
  "top": "sic_top",
  "files": [
    "rtl/sic_sync.sv",
    "rtl/sic_reset_sync.sv",
    "rtl/sic_reset_stage.sv",
    "rtl/sic_sram.sv",
    "rtl/sic_skid_slice.sv",
    "rtl/sic_station.sv",
    "rtl/sic_mac_lane.sv",
    "rtl/sic_demapper.sv",
    "rtl/sic_cluster_estimates.sv",
    "rtl/sic_cluster_loader.sv",
    "rtl/sic_cluster.sv",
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
    "rtl/sic_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.017,
      "target_ns": 1.017
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sic_tb",
    "files": [
      "tb/sic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=iterations",
      "+test=modswitch",
      "+test=priors",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=registers +verilator+rand+reset+2 +verilator+seed+3",
      "+test=backpressure +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_order +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sic_model.py",
  "macros": [
    "fakeram_256x128",
    "sic_cluster",
    "sic_hub"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sic_top/config.mk",
    "sdc": [
      "constraints/sic_top.sdc"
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

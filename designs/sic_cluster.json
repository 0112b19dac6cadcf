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
  "bench": null,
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

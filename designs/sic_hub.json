{
  "top": "sic_hub",
  "files": [
    "rtl/sic_hub.sv",
    "rtl/sic_hub_loader.sv",
    "rtl/sic_soft_map.sv",
    "rtl/sic_damping.sv",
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
    "config": "flow/sic_hub/config.mk",
    "sdc": [
      "constraints/sic_hub.sdc"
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

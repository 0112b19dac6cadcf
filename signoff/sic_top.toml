include = ["signoff/sic_top.limits.toml", "signoff/sic_top.bumps.toml"]
design = "design.json"

[vars]
# The top's build folder; another run's folder may stand here (-D top=...).
top = "build/sic_top"
cluster = "build/sic_cluster"
hub = "build/sic_hub"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "sic_cluster"
lef = "$cluster/sic_cluster.lef"
gds = "$cluster/6_final.gds"
lib = { slow = "$cluster/sic_cluster_slow.lib", typical = "$cluster/sic_cluster_typical.lib", fast = "$cluster/sic_cluster_fast.lib" }

[[macro]]
name = "sic_hub"
lef = "$hub/sic_hub.lef"
gds = "$hub/6_final.gds"
lib = { slow = "$hub/sic_hub_slow.lib", typical = "$hub/sic_hub_typical.lib", fast = "$hub/sic_hub_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sic_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sic_top.sdc"]
vars = { SDC_MODE = "shift" }

# The flow swaps the flops for scan flops and stitches the chains after
# synthesis, so the scan ports are rewired in the layout only.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# The outline fixed at RTL freeze, which never grows.
[[goal]]
figure = "die_area_um2"
max = 197759

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.acknowledge_toggle", "u_config_cdc.request_toggle"]
reason = "toggles of the configuration handshake between pclk and clk, two stages each"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.rst_out_n"]
reason = "APB reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_rst_n", "reset_pipe", "u_core_reset_sync.first_stage", "u_core_reset_sync.rst_out_n",
      "g_partition_reset[0].u_stage.rst_out_n", "g_partition_reset[1].u_stage.rst_out_n", "g_partition_reset[2].u_stage.rst_out_n", "g_partition_reset[3].u_stage.rst_out_n", "g_partition_reset[4].u_stage.rst_out_n"]
reason = "core reset, asserted asynchronously and released through its synchronizer and the reset pipe"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.snapshot_modulation", "u_config_cdc.snapshot_iterations", "u_config_cdc.snapshot_damping", "u_config_cdc.snapshot_sent"]
to = ["u_config_cdc.newest_modulation", "u_config_cdc.newest_iterations", "u_config_cdc.newest_damping", "u_config_cdc.configured"]
reason = "configuration snapshot and its sent mark held in pclk while the request toggle crosses, taken in clk on its synchronized edge"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.status_round_trip", "u_config_cdc.status_records", "u_config_cdc.status_errors", "u_config_cdc.status_configured"]
to = ["u_apb_regs.round_trip", "u_apb_regs.records", "u_apb_regs.errors", "u_apb_regs.configured"]
reason = "status held in clk while the acknowledge toggle crosses, captured in pclk on its synchronized edge"

# HAND-OFF VIEWS
# The committed copies in views/ against those that make views-top has just built.
[[rebuilt]]
committed = "views/sic_top.lef"
built = "build/handoff/sic_top.lef"

[[rebuilt]]
committed = "views/sic_top_*.lib"
built = "build/handoff/sic_top_*.lib"

[[rebuilt]]
committed = "views/*_pins.txt"
built = "build/handoff/*_pins.txt"

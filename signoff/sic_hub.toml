include = "signoff/sic_hub.limits.toml"
design = "designs/sic_hub.json"

[vars]
# The build folder; another run's folder may stand here (-D hub=...).
hub = "build/sic_hub"

[files]
synth = "$hub/1_2_yosys.v"
odb = "$hub/6_final.odb"
gds = "$hub/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/sic_hub.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_hub.sdc"]

# Every port faces a top register in the channel, so each side gets half the
# period of its mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.508]
output_ns = [0.0, 0.508]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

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
max = 30605

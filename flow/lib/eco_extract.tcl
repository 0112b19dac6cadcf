# ECO, steps 1 and 3: the routed database's netlist and extracted parasitics,
# in a session of its own, because extraction drops the router's patches from
# the database in memory. ECO_DB names the database under the build folder
# when it is not the route stage's.
source flow/lib/setup.tcl
load_stage [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "6_route.odb"}]
file mkdir $build/6_eco
write_verilog $build/6_eco/routed.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco/routed.spef

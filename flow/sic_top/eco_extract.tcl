# The routed top's parasitics for the hold pass of its ECO stage.
source flow/lib/setup.tcl
load_stage 6_eco_routed.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco/6_eco_routed.spef

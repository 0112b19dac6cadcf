# The routed top's parasitics for its ECO stage, in a session of its own:
# ECO_ODB names the database in the build folder without its extension, and
# the SPEF goes to 6_eco/ under the database's own name.
source flow/lib/setup.tcl
load_stage $::env(ECO_ODB).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco/[file tail $::env(ECO_ODB)].spef

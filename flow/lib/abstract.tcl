source flow/lib/setup.tcl
source flow/lib/vt.tcl

set stage $::env(ABSTRACT_STAGE)
set view $::env(VIEW)

# LEF
if {$view eq "lef"} {
  load_stage $stage.odb
  set design [[ord::get_db_block] getName]
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  exit
}

# TIMING MODEL
# Each corner gets its own session, or every view gets the slow clock-to-output.
set ::timing_view 1
set ::clock_tree_built [expr {$stage ne "4_place"}]
load_stage $stage.odb $view
set design [[ord::get_db_block] getName]

if {$stage ne "6_final"} {
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

write_timing_model -library_name ${design}_$view -scene $view $build/${design}_$view.lib

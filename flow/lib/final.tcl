source flow/lib/setup.tcl
source flow/lib/vt.tcl
set ::clock_tree_built 1
# Every level's final stage starts from its ECO stage.
load_stage 6_eco.odb {slow fast}
set design [current_design]

# HAND-OFF FILES
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
write_sdc -no_timestamp $build/6_final.sdc

# EXTRACTION
# The kit has one set of extraction rules, used at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
# Again after the parasitics, so that the port budgets count from the register
# that sign-off takes.
read_sdc constraints/$design.sdc

# REPORT
stage_report 6_final [list \
  {report_worst_slack -max -digits 1} \
  {report_tns -digits 1} \
  {report_worst_slack -min -digits 1} \
  {report_tns -min -digits 1} \
  {report_clock_skew -digits 1} \
  report_design_area \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators} \
  {report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1} \
  {report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1}]

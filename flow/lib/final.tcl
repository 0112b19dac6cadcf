source flow/lib/setup.tcl
source flow/lib/vt.tcl
set ::clock_tree_built 1
# Every level's final stage starts from its ECO stage.
load_stage 6_eco.odb {slow fast}
set design [current_design]

# ROUTER VIOLATIONS LEFT BY THE ECO
# A reroute after DRT-1231 starts from no wires at all and can end its twelve
# rounds with violations left (run route16's hub: 54). The router then runs
# again on the routed database, which keeps the wires and works where its
# markers stand. A database without markers is written unchanged.
set markers [[ord::get_db_block] findMarkerCategory DRC]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
  puts "final: [$markers getMarkerCount] router violations left by the ECO stage, routing again"
  set top_layer [dict get $top_layers $design]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  detailed_route -output_drc $build/reports/6_final_drc.rpt -droute_end_iter 64 -verbose 1
}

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

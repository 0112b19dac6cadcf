source flow/lib/setup.tcl
source flow/lib/vt.tcl
set ::clock_tree_built 1
load_stage 5_cts_tree.odb {slow fast}
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 5 -allow_congestion
estimate_parasitics -global_routing

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now, and
# the register at the mean is found only with the parasitics in place.
read_sdc constraints/[current_design].sdc
stage_report 5_cts_tree [list \
  {report_clock_skew -digits 1} \
  {report_clock_min_period} \
  {report_worst_slack -max -digits 1} \
  {report_worst_slack -min -digits 1}]

# REPAIR
# Hold is repaired with scan_en free, so that the shift paths into the SI pins
# get their buffers too. Setup is repaired in the functional mode.
repair_timing -setup -setup_margin 5 -max_passes 10
unset_case_analysis [get_ports scan_en]
# The repair can run out of buffers (RSZ-0060). The stage then goes on with
# the misses left, which sign-off reports.
if {[catch {repair_timing -hold -hold_margin 12} message]} {
  puts "hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
check_placement
global_connect
global_route -end_incremental -allow_congestion

# REPORT
write_db $build/5_cts.odb
estimate_parasitics -global_routing
stage_report 5_cts [list \
  {report_clock_skew -digits 1} \
  {report_worst_slack -max -digits 1} \
  {report_tns -digits 1} \
  {report_worst_slack -min -digits 1} \
  {report_tns -min -digits 1} \
  report_design_area \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators} \
  {report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1} \
  {report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1}]

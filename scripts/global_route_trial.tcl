# Global route of a placed top, for judging a floorplan before the tree and routing
source flow/lib/setup.tcl
load_stage $::env(TRIAL_STAGE).odb slow

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $build/reports/trial_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $build/trial_global_route.odb

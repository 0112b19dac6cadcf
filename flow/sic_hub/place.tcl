source flow/lib/setup.tcl
source flow/lib/scan.tcl
load_stage 3_pdn.odb slow
set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL PLACEMENT
# One timing-driven pass, at 64% overflow. With scan flops in, a second pass
# near the end of placement ran for over 15 minutes without progress.
global_placement -timing_driven -routability_driven -density 0.60 \
  -timing_driven_net_reweight_overflow 64

# SCAN CHAINS
scan_stitch_chains {clk {0 1 2 3}} $build/scan_chains.txt
global_connect

# REPAIR
# The resizer leaves a net under case analysis alone, so scan_en is freed
# while repair_design builds its buffer tree to the SE pins.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# The priors write select kept one BUFx5 for 65 loads over 6 x 51 um. It read
# under the slew limit here and 347.6 ps at SS once routed (run route8), so
# this repair keeps 20% of the slew and load limits in hand.
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
stage_report 4_place_repaired {
  {report_worst_slack -max -digits 1}
  {report_tns -digits 1}
}
repair_timing -setup -max_passes 10

# DETAILED PLACEMENT
# No optimize_mirroring: it mirrors a different set of cells in each run, so the flow would not repeat.
detailed_placement
check_placement

# SUPPLIES
# Repair buffers join the supply nets
global_connect

# REPORT
write_db $build/4_place.odb
estimate_parasitics -placement
stage_report 4_place [list \
  {report_worst_slack -max -digits 1} \
  {report_tns -digits 1} \
  {report_worst_slack -min -digits 1} \
  report_design_area \
  {report_cell_usage} \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators} \
  {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1} \
  {global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $build/reports/4_place_congestion.rpt}]

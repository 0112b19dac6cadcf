source flow/lib/setup.tcl
source flow/lib/vt.tcl
set ::clock_tree_built 1
load_stage 5_cts.odb {slow fast}
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Every input port that meets logic gets a buffer next to its pin, so that
# the outside driver sees one known load.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getName] in {clk pclk}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_buffer_$count -net_name port_net_$count
  incr count
}
puts "port buffers inserted: $count"

# CROSSINGS
# Here as well as in the ECO stage, because a trunk repeater across the hub
# gave the routed clock a detour that made the egress's taps late, and the
# ECO stage then repaired 125 ps of false hold misses (run route11).
source flow/sic_top/crossings.tcl
source flow/sic_top/clock_detour.tcl
puts "clock repeaters moved beside the keep-out: [detour_keepout_clocks $keepout_box]"
detailed_placement

# GLOBAL ROUTE
# M1 carries only cell pins and rails. The clock stays on M4 and above.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access

# The hub blocks every horizontal layer up to M6, and the 12 um channel between
# it and the east clusters has too few vertical tracks for the hub's east
# data, so the top does not route clean on this floorplan (run route4). The
# router stops after a few rounds and the run goes on, so that the top has a
# routed database and a sign-off report; the overflow is listed as open.
global_route -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $build/reports/6_global_route_congestion.rpt
estimate_parasitics -global_routing
stage_report 6_global_route [list \
  {report_worst_slack -max -digits 1} \
  {report_tns -digits 1} \
  {report_worst_slack -min -digits 1}]

# NO REPAIR ON ROUTED ESTIMATES
# With the overflow, every repeater that repair_design added made the router
# route its nets again through the congestion, and the repair had not ended
# after 13 minutes. The top keeps the repair of the tree stage, and sign-off
# reports what is left.
global_connect

write_db $build/6_global_route.odb

# FILL
# Every row is filled, with the taps kept. Fill goes in ahead of the router,
# because decap cells added after routing can break spacing to its wires.
# Each Vt flavour needs fill of its own implant.
set fill_cells {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
# The kit's technology LEF has no antenna rules, so no diodes are inserted.
# With the overflow above, the router cannot converge. Its first two rounds
# left 16,674 violations in run route6 and 1,819 in run route7, after 14
# minutes. It stops after its eighth round, with the violations in its report.
detailed_route -output_drc $build/reports/6_route_drc.rpt -droute_end_iter 7 -verbose 1

# REPORT
write_db $build/6_route.odb

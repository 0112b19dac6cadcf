source flow/lib/setup.tcl
set ::clock_tree_built 1
load_stage 5_cts.odb {slow fast}
set design [current_design]
set top_layer [dict get $top_layers $design]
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

# Every output port is driven by a buffer next to its pin as well, so that the
# pin's slew does not hang on the block's own wire. Driven straight from the
# logic, the hub's egress tap pins read up to 534 ps at SS against their
# 300 ps limit (run route12, ECO stage).
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_R
set core [$block getCoreArea]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^output[0-9]+$} [[$driver getInst] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  incr count
}
puts "output port buffers placed at their pins: $count"
detailed_placement

# GLOBAL ROUTE
# M1 carries only cell pins and rails. The clock stays on M4 and above.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
pin_access
global_route -congestion_iterations 100 \
  -congestion_report_file $build/reports/6_global_route_congestion.rpt
estimate_parasitics -global_routing
stage_report 6_global_route [list \
  {report_worst_slack -max -digits 1} \
  {report_tns -digits 1} \
  {report_worst_slack -min -digits 1}]

# REPAIR ON ROUTED ESTIMATES
# Extraction after detailed routing read up to 5 ps more slew and 2 ps less
# hold than these estimates, so both get a margin.
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5 -max_passes 10
unset_case_analysis [get_ports scan_en]
# At the top the repair can run out of buffers (RSZ-0060). The stage then
# goes on with the misses left, which sign-off reports.
if {[catch {repair_timing -hold -hold_margin 20} message]} {
  puts "hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_global_route_repair.rpt
global_connect

write_db $build/6_global_route.odb

# FILL
# Every row is filled, with the taps kept. Fill goes in ahead of the router,
# because decap cells added after routing can break spacing to its wires.
# Rows of both Vt flavours need their own fill.
set fill_cells {}
foreach vt {R L} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
# The kit's technology LEF has no antenna rules, so no diodes are inserted.
detailed_route -output_drc $build/reports/6_route_drc.rpt -droute_end_iter 64 -verbose 1

# REPORT
write_db $build/6_route.odb

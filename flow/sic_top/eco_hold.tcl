# HOLD AFTER THE REROUTE
# The reroute moves clock and data wires, so hold that the repair above closed
# on the routed estimates can fail again: -13.0 ps at SS on scan-in pins of the
# egress records in run route12, where the repair had ended at +8.0 ps. The
# routed top is extracted in a session of its own, because extraction drops
# the router's patches from the database in memory. The misses are then
# repaired, and only the nets that the repair changed are routed again. On
# route12's ECO database this added 57 buffers, routed 112 nets again to no
# violation, and the final stage read hold +10.0 ps and setup +31.8 ps.
write_db $build/6_eco_routed.odb
exec openroad -exit -no_init -threads 1 flow/sic_top/eco_extract.tcl > $work/extract.log 2>@1
read_spef -corner slow $work/6_eco_routed.spef
read_spef -corner fast $work/6_eco_routed.spef
read_sdc constraints/[current_design].sdc
stage_report 6_eco_hold_before $report_commands

# Each net's pins, so that a net whose loads moved to a new buffer is found.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $pins
}

global_route -start_incremental
remove_fillers
lassign [snapshot] cells_before
set pins_before [net_pins]
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin 10} message]} {
  puts "hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]

# Only new cells are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

lassign [snapshot] cells_after
set changed 0
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "ECO: hold pass, [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added, $changed nets routed again"
global_route -end_incremental -allow_congestion
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $build/reports/6_eco_hold_drc.rpt -droute_end_iter 5 -verbose 1

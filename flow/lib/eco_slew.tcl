# ECO, step 2: pins over the slew limit on the routed database, repaired with
# buffers and routed again. In run route13 the hub's routed database had 75
# pins over the limit at SS (outputs' port buffers and placement repeaters
# 127 um from their drivers), and threshold swaps left 7 of them. The routed
# database's parasitics come from step 1. repair_design then buffers with a
# margin, repeater nets still over the limit get a buffer halfway
# (flow/lib/eco_split.tcl), only the new and resized cells are legalized, and
# only the nets whose cells or pins changed are routed again. The result goes
# to 6_eco/repaired.odb, which the threshold swaps then start from. With no
# pin over the limit nothing is written.
source flow/lib/setup.tcl
source flow/lib/eco_split.tcl
source flow/lib/eco_route.tcl
set ::clock_tree_built 1
load_stage 6_route.odb {slow fast}
set design [current_design]
set top_layer [dict get $top_layers $design]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]
set work $build/6_eco
read_spef -corner slow $work/routed.spef
read_spef -corner fast $work/routed.spef
read_sdc constraints/$design.sdc
report_check_types -max_slew -max_capacitance -violators -digits 1 > $work/slew_routed.rpt
set over [sta::max_slew_violation_count]
puts "ECO: $over pins over the slew limit on the routed database"
if {$over == 0} {
  exit 0
}

proc cell_places {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $pins
}

global_route -start_incremental
remove_fillers
set cells_before [cell_places]
set pins_before [net_pins]
repair_design -slew_margin 10 -cap_margin 10
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
split_repeater_nets $work/slew_after_repair.rpt $macro_boxes

# Only new and resized cells are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [lrange [dict get $cells_before $name] 1 2] eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# The nets of new, resized or moved cells, and every net whose pins changed.
set cells_after [cell_places]
set reroute {}
dict for {name place} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $place} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set reroute [$net getName] 1
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set reroute $name 1
  }
}
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: slew repair, [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added, [dict size $reroute] nets routed again"
# The congestion report is named, and a stray one is moved to that name
# (flow/lib/eco_route.tcl).
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/6_eco_slew_congestion.rpt
adopt_stray_report $build/reports/6_eco_slew_congestion.rpt

# Fill and routing as in the route stage, with twelve router rounds.
set fill_cells {}
foreach vt {R L} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement
eco_detailed_route $build/reports/6_eco_slew_drc.rpt $build/reports/6_eco_slew_congestion.rpt 12
write_db $work/repaired.odb

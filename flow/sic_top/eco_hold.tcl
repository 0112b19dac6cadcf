# SLEWS AND HOLD AFTER THE REROUTE
# The reroute moves clock and data wires, so hold and slews that the repair
# above closed on the first routes can fail again: in run route12 hold read
# -13.0 ps at SS on scan-in pins of the egress records, where the repair had
# ended at +8.0 ps, and 14 pins were over the 320 ps slew limit at SS (worst
# u_cluster0/dn_data[229] at 428.5 ps). The routed top is extracted in a
# session of its own, because extraction drops the router's patches from the
# database in memory. Slews and loads are then repaired, then hold, and only
# the nets that the repairs changed are routed again. On route12's ECO
# database the hold pass alone added 57 buffers, routed 112 nets again to no
# violation, and the final stage read hold +10.0 ps and setup +31.8 ps.
write_db $build/6_eco_routed.odb
exec env ECO_ODB=6_eco_routed openroad -exit -no_init -threads 1 flow/sic_top/eco_extract.tcl > $work/extract.log 2>@1
read_spef -corner slow $work/6_eco_routed.spef
read_spef -corner fast $work/6_eco_routed.spef
read_sdc constraints/[current_design].sdc
stage_report 6_eco_hold_before $report_commands

# Each net's pins, so that a net whose loads moved to a new buffer is found;
# the cells' masters and places come from the snapshot above.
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
# The port registers' taps are measured again on the rerouted clock.
puts "ECO: padding buffers in front of early port-register taps after the reroute: [pad_port_taps]"
# The margins are smaller than the first pass's 15%, since only the new
# repeaters' wires are routed after this repair and every other wire is read
# from its extracted route.
repair_design -slew_margin 10 -cap_margin 10

# Long repeater nets left over the limit get a second buffer halfway, unless
# that point lies on the hub or in the keep-out (flow/lib/eco_split.tcl).
source flow/lib/eco_split.tcl
set obstacle_boxes [list [[$block findInst u_hub] getBBox]]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] getDX] > 50 * [$block getDbUnitsPerMicron]} {
    lappend obstacle_boxes [$blockage getBBox]
  }
}
split_repeater_nets $work/slew_after_repair.rpt $obstacle_boxes
source flow/sic_top/eco_fanout.tcl
split_fanout_nets $work/slew_after_split.rpt $obstacle_boxes

# SETUP
# The reroute of the first pass can lengthen long nets: in run route14 the
# recovery path from rst_n to core_rst_n went from at least +8.9 ps on the
# route stage's wires to -26.7 ps at SS after it, through the hub crossing
# buffer crossing_2916344 (a BUFx4f driving 24.5 fF, 92.5 ps). Setup is
# repaired here on the extracted wires, in the functional mode, with a small
# margin, since only the changed nets are routed again.
repair_timing -setup -setup_margin 5 -max_passes 10
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin 10} message]} {
  puts "hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]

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

lassign [snapshot] cells_after
# The nets of new, resized or moved cells, and every net whose pins changed.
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
set changed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "ECO: slew and hold pass, [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added, $changed nets routed again"
# The congestion report is named, and a stray one is moved to that name
# (flow/lib/eco_route.tcl).
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/6_eco_hold_congestion.rpt
adopt_stray_report $build/reports/6_eco_hold_congestion.rpt
filler_placement $fill_cells
global_connect
check_placement
# Twelve rounds, as in the full reroute above: with six, one short of a
# rerouted egress net to a VSS via stack on M3 was left (trial on route12's
# ECO database: 925, 48, 34, 2, 1, 1 violations).
eco_detailed_route $build/reports/6_eco_hold_drc.rpt $build/reports/6_eco_hold_congestion.rpt 12

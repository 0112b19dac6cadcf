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
exec openroad -exit -no_init -threads 1 flow/sic_top/eco_extract.tcl > $work/extract.log 2>@1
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
# The margins are smaller than the first pass's 15%, since only the new
# repeaters' wires are routed after this repair and every other wire is read
# from its extracted route.
repair_design -slew_margin 10 -cap_margin 10

# LONG REPEATER NETS
# The repair judges a net by its own estimate of the wire, and it left a
# repeater net whose routed wire is slower than that estimate: wire15497/A,
# the only load of a BUFx16f 127 um away, read 325.3 ps at SS before and after
# it (route12's ECO database). A pin still over the limit whose net joins one
# buffer to one load gets a second buffer of the same master halfway between
# them, unless that point lies on the hub or in the keep-out.
proc inside {box x y} {
  expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}
set obstacle_boxes [list [[$block findInst u_hub] getBBox]]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] getDX] > 50 * [$block getDbUnitsPerMicron]} {
    lappend obstacle_boxes [$blockage getBBox]
  }
}
report_check_types -max_slew -violators -digits 1 > $work/slew_after_repair.rpt
set file [open $work/slew_after_repair.rpt]
set split 0
foreach line [split [read $file] \n] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  set load [sta::sta_to_db_pin $pin]
  set net [$load getNet]
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$load getAvgXY] found load_x load_y
  set x [expr {($driver_x + $load_x) / 2}]
  set y [expr {($driver_y + $load_y) / 2}]
  set blocked 0
  foreach box $obstacle_boxes {
    set blocked [expr {$blocked || [inside $box $x $y]}]
  }
  if {$blocked} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set buffer [odb::dbInst_create $block $master eco_split_$split]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set half [odb::dbNet_create $block eco_split_${split}_net]
  $half setSigType SIGNAL
  $load disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $half
  $load connect $half
  puts [format "ECO: %s split halfway by eco_split_%d (%s)" $name $split [$master getName]]
  incr split
}
close $file
puts "ECO: repeater nets split halfway: $split"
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
global_route -end_incremental -allow_congestion
filler_placement $fill_cells
global_connect
check_placement
# Twelve rounds, as in the full reroute above: with six, one short of a
# rerouted egress net to a VSS via stack on M3 was left (trial on route12's
# ECO database: 925, 48, 34, 2, 1, 1 violations).
detailed_route -output_drc $build/reports/6_eco_hold_drc.rpt -droute_end_iter 11 -verbose 1

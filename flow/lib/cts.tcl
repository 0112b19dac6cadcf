source flow/lib/setup.tcl
load_stage 4_place.odb {slow fast}
set design [current_design]
set top_layer [dict get $top_layers $design]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and M5, whose resistance is nearer 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own and clocked the SRAMs well
# ahead of the flops. Their clock pins are taken off the root here and joined
# to the register tree next to them once it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach sram [sram_instances] {
  set pin [$sram findITerm clk]
  lappend sram_clock_pins $pin [$pin getNet]
  $pin disconnect
}

# PARTITION CLOCK PINS
# A hardened partition has its own tree of 250 to 320 ps. Balanced by the
# tree builder against its timing model, the top's flops came 500 ps apart
# (RSZ-0060 in hold repair), and fed from the root net its flops came 300 ps
# early. Each partition is therefore hung on the top tree once it is built,
# at the level whose arrival is its own insertion delay ahead of the mean.
set partition_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne $sram_master} {
    set pin [$inst findITerm clk]
    lappend partition_clock_pins $pin [$pin getNet]
    $pin disconnect
  }
}

# Level of every net of the tree, counted in buffers from the clock port
proc tree_levels {root_net} {
  set levels [dict create]
  set frontier [list $root_net]
  for {set depth 0} {[llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      dict set levels [$net getName] $depth
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $levels
}

# A partition's insertion delay, from the max_clock_tree_path arc of its slow view
proc partition_insertion {master} {
  foreach view [partition_views] {
    if {[file tail $view] ne $master} {
      continue
    }
    set file [open ${view}_slow.lib]
    set text [read $file]
    close $file
    if {[regexp {max_clock_tree_path;.*?values\("([0-9.]+)"\)} $text -> value]} {
      return $value
    }
  }
  error "no insertion delay for $master"
}

# The tree net of a given level whose driver stands nearest to a pin
proc nearest_tree_net {levels depth pin} {
  set block [ord::get_db_block]
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    lassign [[$pin getInst] getLocation] x y
  }
  set best ""
  set best_distance 0
  dict for {name level} $levels {
    if {$level != $depth} {
      continue
    }
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no tree net at level $depth"
  }
  return $best
}

# TREE
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable

# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the
# net that feeds the leaf of the nearest register, so that it stands at the
# register leaves' level. Joined straight to that leaf (run route2), two SRAMs
# and 80 um of wire on one hub leaf gave 87.9 ps of clock slew at TT.
set sram_buffer_index 0
foreach {pin root_net} $sram_clock_pins {
  set leaf [nearest_clock_leaf $pin $root_net]
  set leaf_driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq ""} {
    error "clock net [$leaf getName] has no driver"
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set sram [$pin getInst]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_sram_$sram_buffer_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_buffer_index]
  $net setSigType CLOCK
  incr sram_buffer_index
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Just outside the halo on the pin's side; detailed placement legalizes it.
  lassign [$pin getAvgXY] found x y
  set box [$sram getBBox]
  set gap [expr {round(($sram_halo + 1.0) * [$block getDbUnitsPerMicron])}]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set x [expr {[$box xMin] - $gap - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "SRAM clock [$sram getName]: [$buffer getName] fed from [$parent getName], beside leaf [$leaf getName]"
}
if {[llength $partition_clock_pins]} {
  set ::clock_tree_built 1
  read_sdc constraints/$design.sdc
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  lassign [lrange $partition_clock_pins 0 1] first_pin root_net
  set levels [tree_levels $root_net]
  set leaf_depth [tcl::mathfunc::max {*}[dict values $levels]]
  set level_delay [expr {$mean / $leaf_depth}]
  foreach {pin root_net} $partition_clock_pins {
    set inst [$pin getInst]
    set insertion [partition_insertion [[$inst getMaster] getName]]
    set depth [expr {max(0, round(($mean - $insertion) / $level_delay))}]
    set net [nearest_tree_net $levels $depth $pin]
    $pin connect $net
    puts [format "partition clock %s: insertion %.1f ps, mean %.1f ps, level %d of %d, %s" \
      [$inst getName] $insertion $mean $depth $leaf_depth [$net getName]]
  }
}
estimate_parasitics -placement
repair_clock_nets

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
estimate_parasitics -placement
stage_report 5_cts_tree [list \
  {report_clock_skew -digits 1} \
  {report_clock_min_period} \
  {report_worst_slack -max -digits 1} \
  {report_worst_slack -min -digits 1}]

# REPAIR
# Hold is repaired with scan_en free, so that the shift paths into the SI pins
# get their buffers too. Setup is repaired in the functional mode.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -max_passes 10
unset_case_analysis [get_ports scan_en]
# At the top the repair can run out of buffers (RSZ-0060). The stage then
# goes on with the misses left, which sign-off reports.
if {[catch {repair_timing -hold -hold_margin 12} message]} {
  puts "hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_connect

# REPORT
write_db $build/5_cts.odb
estimate_parasitics -placement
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

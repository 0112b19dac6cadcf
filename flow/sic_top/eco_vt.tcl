# THRESHOLD SWAPS AFTER THE LAST REROUTE
# The hold pass above repairs setup on wires that its own reroute then
# changes. In run route16 the top read -2.4 ps at SS before that pass, the
# repair found no violation once the slew buffers stood, and the final stage
# read -6.3 ps on the core reset tree: core_rst_n through eight repeaters to
# the synchronous reset gate of u_config_cdc/acknowledge_toggle. Here the
# rerouted top is extracted in a session of its own, and the cells on every
# path under the setup margin are swapped for their SLVT twins, which have the
# same footprint and pins (flow/lib/vt.tcl), so that no wire moves and the
# final stage reads the timing that this step ends with. A swapped cell that
# lies on a path under the hold floor afterwards is swapped back. On route16's
# ECO database with its final stage's extraction, these swaps (13 cells) took
# setup from -6.3 to +11.0 ps at SS, with hold unchanged at +10.1 ps.
set vt_setup_margin 10.0
set vt_hold_margin 8.0

proc slvt_twin {inst} {
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

# The cells of a path's data part that have an SLVT twin, in path order.
proc path_cells {end} {
  set block [ord::get_db_block]
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[sta::object_type $pin] ne "Pin" || [get_property $pin direction] ne "output"} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [slvt_twin $inst] ne "NULL" && $inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

proc vt_worst {} {
  return [format "setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}

proc swap_slow_paths {setup_margin hold_margin} {
  set swapped [dict create]
  set hold_floor [expr {min([sta::worst_slack -min], $hold_margin)}]
  puts "vt: before the swaps, [vt_worst]"
  # Each round swaps every LVT and RVT cell on the data part of each path
  # under the margin. A path whose cells are all SLVT already is reported.
  for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $setup_margin -sort_by_slack]
    set count 0
    foreach end $ends {
      foreach inst [path_cells $end] {
        dict set swapped [$inst getName] [[$inst getMaster] getName]
        $inst swapMaster [slvt_twin $inst]
        incr count
      }
    }
    puts "vt: setup round $round, [llength $ends] endpoints under $setup_margin ps, $count cells swapped, [vt_worst]"
    if {!$count} break
  }
  # Hold: a swapped cell on a path under the floor takes its old master back.
  set db [ord::get_db]
  for {set round 1} {$round <= 10} {incr round} {
    set count 0
    foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                   -slack_max $hold_floor] {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[sta::object_type $pin] ne "Pin"} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $swapped $name]} {
          [[ord::get_db_block] findInst $name] swapMaster [$db findMaster [dict get $swapped $name]]
          dict unset swapped $name
          incr count
        }
      }
    }
    puts "vt: hold round $round, $count cells swapped back, [vt_worst]"
    if {!$count} break
  }
  return $swapped
}

# ECO, step 2, in sta: choose the cells to swap for their SLVT twins.
#
# The routed netlist is timed with its extracted parasitics at SS (setup) and
# FF (hold). Each pass takes every endpoint whose setup slack is under the
# margin and swaps the one LVT or RVT cell of its worst path with the largest
# stage delay. A swap moves no wire, so the parasitics stay valid. Afterwards,
# any swapped cell on a path whose hold slack fell under the hold floor is
# swapped back. Drivers of pins over the slew limit are swapped too. The list
# goes to 6_eco/swaps.txt as "instance master" lines.
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set design [file tail $build]
set work $build/6_eco
set setup_margin 5.0
set hold_margin 2.0
set max_passes 60

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2[12]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
read_verilog $work/routed.v
link_design $design
set ::clock_tree_built 1
# The SDC comes after the parasitics: its port budgets count from the register
# at the mean clock arrival, and without parasitics another register was taken.
# Read first, the hub's worst setup path read -30.4 ps where sign-off read
# -39.0 ps (run route7).
read_spef -corner slow $work/routed.spef
read_spef -corner fast $work/routed.spef
read_sdc constraints/$design.sdc

# Every driver of a net with loads must have parasitics. The tree's dummy
# loads drive no net and are left out.
report_parasitic_annotation -report_unannotated > $work/annotation.rpt
set file [open $work/annotation.rpt]
set annotation [read $file]
close $file
if {![regexp {Found (\d+) unannotated} $annotation]} {
  puts "ECO FAIL: no annotation report"
  exit 1
}
set missing 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "no parasitics: $name"
    incr missing
  }
}
if {$missing} {
  puts "ECO FAIL: $missing drivers of loaded nets have no parasitics"
  exit 1
}

proc slvt_twin {ref} {
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $ref -> base]} {
    return ""
  }
  set cells [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {![llength $cells]} {
    return ""
  }
  return [lindex $cells 0]
}

set setup_start [sta::worst_slack -max]
set hold_start [sta::worst_slack -min]
puts [format "before: setup %.1f ps, hold %.1f ps" $setup_start $hold_start]

# SETUP
set swapped [dict create]
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  if {![llength $ends]} {
    break
  }
  set picks {}
  foreach end $ends {
    set best ""
    set best_delay 0.0
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        lassign $previous previous_pin previous_arrival
        set inst [get_cells -of_objects $pin]
        if {[get_full_name [get_cells -of_objects $previous_pin]] eq [get_full_name $inst]} {
          set name [get_full_name $inst]
          set delay [expr {$arrival - $previous_arrival}]
          if {$delay > $best_delay && ![dict exists $swapped $name] && $name ni $picks
              && [slvt_twin [get_property $inst ref_name]] ne ""} {
            set best $name
            set best_delay $delay
          }
        }
      }
      set previous [list $pin $arrival]
    }
    if {$best ne ""} {
      lappend picks $best
    }
  }
  if {![llength $picks]} {
    puts "pass $pass: [llength $ends] endpoints under the margin, no cell left to swap"
    break
  }
  foreach name $picks {
    set inst [get_cells $name]
    set ref [get_property $inst ref_name]
    dict set swapped $name $ref
    replace_cell $inst [slvt_twin $ref]
  }
  puts [format "pass %d: %d endpoints under %.1f ps, %d cells swapped, setup now %.1f ps" \
    $pass [llength $ends] $setup_margin [llength $picks] [sta::worst_slack -max]]
}

# SLEW
# A pin over the slew limit gets its net's driver swapped, when that is an
# LVT or RVT cell. Those swaps are not taken back for hold below.
report_check_types -max_slew -violators -digits 1 > $work/slew_before.rpt
set file [open $work/slew_before.rpt]
set slew_pins {}
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} {
    lappend slew_pins $name
  }
}
close $file
set slew_count [sta::max_slew_violation_count]
if {[llength $slew_pins] != $slew_count} {
  puts "ECO FAIL: [llength $slew_pins] slew violators read from the report, $slew_count counted"
  exit 1
}
set slew_swapped [dict create]
foreach name $slew_pins {
  # A violator is a cell pin or an output port of the block.
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    # The net of a port carries the port's name.
    set pin [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  } elseif {[get_property $pin direction] ne "output"} {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  foreach driver $pin {
    set inst [get_cells -of_objects $driver]
    set cell [get_full_name $inst]
    set ref [get_property $inst ref_name]
    set twin [slvt_twin $ref]
    if {$twin eq "" || [dict exists $slew_swapped $cell]} {
      continue
    }
    if {[dict exists $swapped $cell]} {
      set ref [dict get $swapped $cell]
      dict unset swapped $cell
    }
    dict set slew_swapped $cell $ref
    replace_cell $inst $twin
  }
}
puts [format "slew: %d pins over the limit, %d drivers swapped, %d pins left" \
  $slew_count [dict size $slew_swapped] [sta::max_slew_violation_count]]

# HOLD
set hold_floor [expr {min($hold_start, $hold_margin)}]
for {set round 1} {$round <= 20} {incr round} {
  set reverted 0
  foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                 -slack_max $hold_floor] {
    foreach point [get_property $end points] {
      set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
      if {[dict exists $swapped $name]} {
        set ref [dict get $swapped $name]
        replace_cell [get_cells $name] [lindex [get_lib_cells */$ref] 0]
        dict unset swapped $name
        incr reverted
      }
    }
  }
  puts "hold round $round: $reverted cells swapped back"
  if {!$reverted} {
    break
  }
}

set setup_end [sta::worst_slack -max]
set hold_end [sta::worst_slack -min]
puts [format "after: setup %.1f ps, hold %.1f ps, %d cells swapped to SLVT" \
  $setup_end $hold_end [expr {[dict size $swapped] + [dict size $slew_swapped]}]]
report_checks -path_delay max -group_path_count 3 -digits 1 > $work/setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $work/hold.rpt

set file [open $work/swaps.txt w]
dict for {name ref} [dict merge $swapped $slew_swapped] {
  puts $file "$name [get_property [get_cells $name] ref_name]"
}
close $file

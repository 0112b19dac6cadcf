source flow/lib/setup.tcl
source flow/lib/vt.tcl

set stage $::env(ABSTRACT_STAGE)
set view $::env(VIEW)

# LEF
if {$view eq "lef"} {
  load_stage $stage.odb
  set design [[ord::get_db_block] getName]
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  exit
}

# TIMING MODEL
# Each corner gets its own session, or every view gets the slow clock-to-output.
set ::timing_view 1
set ::clock_tree_built [expr {$stage ne "4_place"}]
load_stage $stage.odb $view
set design [[ord::get_db_block] getName]

# PARASITICS
# The final stage's SPEF is read into this view's corner. Parasitics extracted
# here reach no corner, and views written so had no wire delay at all (the
# hub's eg_valid read 312 ps from clk against 483 ps with the sign-off SPEF).
# The SDC is read again afterwards, so that the port budgets count from the
# register that sign-off takes.
if {$stage ne "6_final"} {
  estimate_parasitics -placement
} else {
  read_spef -corner $view $build/6_final.spef
}
read_sdc constraints/$design.sdc

write_timing_model -library_name ${design}_$view -scene $view $build/${design}_$view.lib

# CHECK ARCS
# write_timing_model sets the SDC's derates aside and drives every input with an ideal edge, so
# its setup and hold arcs were single values without OCV or input slew. In run route10 that left
# u_cluster2/rst_n 63 ps more optimistic than flat timing. The margins are measured again here with
# the derates, at five input slews, and written over the model's values as tables on the pin's slew.
set model $build/${design}_$view.lib
set slews {10 40 80 160 320}
set inputs [get_ports -filter "direction == input && name != clk"]
set margins [dict create]
foreach slew $slews {
  set_input_transition $slew $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1] {
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set data [expr {[$end data_arrival_time] * 1e12 - $start}]
        set clock [expr {[$end target_clk_delay] * 1e12}]
        set check [expr {[$end margin] * 1e12}]
        if {[$end min_max] eq "max"} {
          set role setup_rising
          set margin [expr {$data - $clock + $check}]
        } else {
          set role hold_rising
          set margin [expr {$clock - $data + $check}]
        }
        set key [list $name $role ${edge}_constraint $slew]
        if {![dict exists $margins $key] || [dict get $margins $key] < $margin} {
          dict set margins $key $margin
        }
      }
    }
  }
}

# OUTPUT ARCS
# The model's clock-to-output arcs come from the latest arrival and serve the top's hold check as
# well. The fast view is the hold view, so its tables are moved down to the earliest arrival
# without derates, which the top applies to these arcs itself. The tables' load axis starts from
# the block's own wire, which the model gives as the pin's capacitance, so the arrival measured
# with the external load is placed at the sum of the two.
set shifts [dict create]
set external 3.0
if {$view eq "fast"} {
  set_load $external [all_outputs]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells */fakeram_256x128]
  foreach port [get_ports -filter "direction == output"] {
    foreach edge {rise fall} {
      set end [find_timing_paths -from [get_clocks clk] -${edge}_to $port -path_delay min]
      if {[llength $end]} {
        dict set shifts [list [get_full_name $port] cell_$edge] [expr {[$end data_arrival_time] * 1e12}]
      }
    }
  }
}

# INPUT SLEW LIMIT
# The model's input pins carry no slew limit, so the top neither repaired nor checked the nets
# into them. A cluster's wr_data pins saw up to 602 ps at SS (run release1). Each input now
# carries the library's 320 ps, which the partition's port buffer beside the pin needs.
set input_slew_limit 320

# Rewrite the model
set file [open $model]
set lines [split [read $file] \n]
close $file
set output {}
set pin ""
set role ""
set group ""
foreach line $lines {
  if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
    set role ""
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend output $line "${indent}max_transition : $input_slew_limit;"
    continue
  } elseif {[regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> load]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> role]} {
  } elseif {[regexp {^(\s*)(rise_constraint|fall_constraint)\(scalar\) \{} $line -> indent group]} {
    set keys [lmap slew $slews {list $pin $role $group $slew}]
    if {[llength [lmap key $keys {expr {[dict exists $margins $key] ? $key : [continue]}}]] == [llength $slews]} {
      set line "${indent}$group\(check_slew\) \{"
      set values [lmap key $keys {format %.5f [dict get $margins $key]}]
      lappend output $line "$indent  index_1(\"[join $slews {, }]\");" "$indent  values(\"[join $values {, }]\");"
      set skip 1
      continue
    }
  } elseif {[info exists skip] && $skip && [regexp {^\s*values\(} $line]} {
    set skip 0
    continue
  } elseif {[regexp {^(\s*)(cell_rise|cell_fall)\(template} $line -> indent group]} {
    set shift_key [list $pin $group]
  } elseif {[info exists shift_key] && [dict exists $shifts $shift_key] && [regexp {^(\s*)index_1\("(.*)"\);} $line -> indent axis]} {
    set loads [split [string map {" " ""} $axis] ,]
  } elseif {[info exists shift_key] && [dict exists $shifts $shift_key] && [regexp {^(\s*)values\("(.*)"\);} $line -> indent table]} {
    set delays [split [string map {" " ""} $table] ,]
    set i 0
    set total [expr {$load + $external}]
    while {$i < [llength $loads] - 2 && [lindex $loads [expr {$i + 1}]] < $total} { incr i }
    set x0 [lindex $loads $i]
    set x1 [lindex $loads [expr {$i + 1}]]
    set y0 [lindex $delays $i]
    set y1 [lindex $delays [expr {$i + 1}]]
    set at_load [expr {$y0 + ($y1 - $y0) * ($total - $x0) / ($x1 - $x0)}]
    set shift [expr {[dict get $shifts $shift_key] - $at_load}]
    set line "${indent}values(\"[join [lmap delay $delays {format %.5f [expr {$delay + $shift}]}] {,}]\");"
    unset shift_key
  }
  lappend output $line
}
set template "  lu_table_template(check_slew) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"[join $slews {, }]\");\n  \}"
set first [lsearch -regexp $output {^\s*lu_table_template\(}]
set output [linsert $output $first {*}[split $template \n]]
set file [open $model w]
puts -nonewline $file [join $output \n]
close $file

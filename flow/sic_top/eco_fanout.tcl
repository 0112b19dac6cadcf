# NETS OF MANY LOADS OVER THE SLEW LIMIT
# repair_design judges a net by its own estimate of the wire, and leaves a net
# of many loads whose routed wire is slower than that estimate. In run route14
# the BUFx16f wire18045 drove 35 egress select pins over 62 um by 23 um with
# 39.8 fF of routed wire, and its farthest loads read up to 359.8 ps at SS
# before and after the repair (limit 320 ps). split_fanout_nets gives each
# such net a second buffer at the centre of the loads over the limit, which
# then drives every load that lies nearer that centre than the driver, unless
# the centre lies in one of the boxes given (macros, the keep-out). Nets with
# a port, a macro pin, or only one load are left to split_repeater_nets
# (flow/lib/eco_split.tcl). Returns the number of buffers added.
proc split_fanout_nets {report boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  report_check_types -max_slew -violators -digits 1 > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  # Violating input pins, by net
  set over [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict lappend over [$net getName] $iterm
  }
  set index 0
  while {[$block findInst eco_fanout_$index] ne "NULL"} {
    incr index
  }
  set added 0
  dict for {net_name far_pins} $over {
    set net [$block findNet $net_name]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] <= 2} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set macro 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
    if {$macro} {
      continue
    }
    # Centre of the loads over the limit
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $far_pins {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {$sum_x / [llength $far_pins]}]
    set cy [expr {$sum_y / [llength $far_pins]}]
    set blocked 0
    foreach box $boxes {
      if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
        set blocked 1
      }
    }
    if {$blocked} {
      puts "ECO: $net_name not split, the centre of its far loads is blocked"
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set moved {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} {
        lappend moved $iterm
      }
    }
    if {[llength $moved] == 0 || [llength $moved] == [llength [$net getITerms]] - 1} {
      puts "ECO: $net_name not split, no load lies on one side only"
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    }
    set buffer [odb::dbInst_create $block $master eco_fanout_$index]
    $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
    $buffer setPlacementStatus PLACED
    set part [odb::dbNet_create $block eco_fanout_${index}_net]
    $part setSigType SIGNAL
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $part
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $part
    puts [format "ECO: %s split by eco_fanout_%d (%s) at (%.1f, %.1f) um, %d of %d loads moved, %d over the limit" \
      $net_name $index [$master getName] [expr {$cx / $dbu}] [expr {$cy / $dbu}] \
      [llength $moved] $loads [llength $far_pins]]
    incr added
    incr index
  }
  puts "ECO: nets of many loads split: $added"
  return $added
}

# LONG REPEATER NETS
# repair_design judges a net by its own estimate of the wire, and leaves a
# repeater net whose routed wire is slower than that estimate: wire15497/A,
# the only load of a BUFx16f 127 um away, read 325.3 ps at SS before and after
# the repair (top, on route12's ECO database). split_repeater_nets gives every
# input pin still over its slew limit whose net joins one buffer to one load a
# second buffer of the same master halfway between them, unless that point
# lies in one of the boxes given (macros, the keep-out). The new cell is left
# PLACED for the legalizer. The pins over the limit are written to report.
proc split_repeater_nets {report boxes} {
  set block [ord::get_db_block]
  report_check_types -max_slew -violators -digits 1 > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set split 0
  set index 0
  while {[$block findInst eco_split_$index] ne "NULL"} {
    incr index
  }
  foreach line $lines {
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
    foreach box $boxes {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set blocked 1
      }
    }
    if {$blocked} {
      puts "ECO: $name not split, its halfway point is blocked"
      continue
    }
    set master [[$driver getInst] getMaster]
    set buffer [odb::dbInst_create $block $master eco_split_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set half [odb::dbNet_create $block eco_split_${index}_net]
    $half setSigType SIGNAL
    $load disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $half
    $load connect $half
    puts [format "ECO: %s split halfway by eco_split_%d (%s)" $name $index [$master getName]]
    incr split
    incr index
  }
  puts "ECO: repeater nets split halfway: $split"
  return $split
}

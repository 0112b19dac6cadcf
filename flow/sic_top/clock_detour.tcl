# CLOCK NETS ACROSS THE KEEP-OUT
# The tree stage's repair repeats a long clock branch along the straight line
# from its driver to its load, and the keep-out lies on that line for the
# taps south of it. In run route14 the repeater max_length16475, just north
# of the keep-out, drove clock_tap_7, just south of it, and the routers took
# the net straight through the keep-out on M3: one short with the keep-out's
# obstruction at sign-off. A clock net of one driver and one load whose ends
# lie on opposite sides of the keep-out, both within its width (or both
# within its height), has its driving repeater moved just beyond the
# keep-out's nearer edge, keeping its other coordinate, so that one of the
# net's two L-shaped routes runs clear of the keep-out. The repeater's input
# net lengthens by the move; a tap is never moved, since its sinks hang on it.
# Returns the number of repeaters moved; the caller legalizes them.
proc detour_keepout_clocks {keepout_box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x1 [$keepout_box xMin]
  set x2 [$keepout_box xMax]
  set y1 [$keepout_box yMin]
  set y2 [$keepout_box yMax]
  set gap [expr {3 * $dbu}]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set terms [$net getITerms]
    if {[llength $terms] != 2} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set load [expr {[lindex $terms 0] eq $driver ? [lindex $terms 1] : [lindex $terms 0]}]
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    if {![string match BUF* [$master getName]] || [string match clock_tap_* [$driver_inst getName]]} continue
    lassign [$driver getAvgXY] found dx dy
    lassign [$load getAvgXY] found lx ly
    lassign [$driver_inst getLocation] old_x old_y
    if {$dx > $x1 && $dx < $x2 && $lx > $x1 && $lx < $x2 &&
        (($dy >= $y2 && $ly <= $y1) || ($dy <= $y1 && $ly >= $y2))} {
      # Across from north to south or back: out to the nearer upright edge
      if {$dx - $x1 < $x2 - $dx} {
        set new_x [expr {$x1 - $gap - [$master getWidth]}]
      } else {
        set new_x [expr {$x2 + $gap}]
      }
      set new_y $old_y
    } elseif {$dy > $y1 && $dy < $y2 && $ly > $y1 && $ly < $y2 &&
              (($dx >= $x2 && $lx <= $x1) || ($dx <= $x1 && $lx >= $x2))} {
      # Across from west to east or back: out to the nearer level edge
      if {$dy - $y1 < $y2 - $dy} {
        set new_y [expr {$y1 - $gap - [$master getHeight]}]
      } else {
        set new_y [expr {$y2 + $gap}]
      }
      set new_x $old_x
    } else {
      continue
    }
    $driver_inst setLocation $new_x $new_y
    puts [format "clock repeater %s moved beside the keep-out, from (%.1f, %.1f) to (%.1f, %.1f) um" \
      [$driver_inst getName] [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
      [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]]
    incr moved
  }
  return $moved
}

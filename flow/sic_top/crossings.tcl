# The tree stage's repair can put a long-wire repeater pair on both sides of
# the hub, and the global router then took their net straight across it,
# where no horizontal track is free (220 overflowing gcells on one net in run
# route11). Such a net, and one across the keep-out in either direction,
# gets a buffer beyond the obstacle's end, which drives the far loads.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
set dbu [$block getDbUnitsPerMicron]
set hub_box [[$block findInst u_hub] getBBox]
set keepout_box ""
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] getDX] > 50 * $dbu} {
    set keepout_box [$blockage getBBox]
  }
}
if {$keepout_box eq ""} {
  error "no keep-out blockage in the database"
}
set crossings 0
set moved 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]]} continue

  # A clock repeater across the hub moves to its driver's side instead, since
  # a buffer inserted on the trunk would shift the taps below it.
  if {[$net getSigType] eq "CLOCK"} {
    set terms [$net getITerms]
    if {[llength $terms] != 2} continue
    lassign $terms first second
    set driver [expr {[$first isOutputSignal] ? $first : $second}]
    set load [expr {$driver eq $first ? $second : $first}]
    set load_inst [$load getInst]
    if {![string match BUF* [[$load_inst getMaster] getName]]} continue
    lassign [pin_xy $driver] driver_x driver_y
    lassign [pin_xy $load] x y
    if {$driver_y <= [$hub_box yMin] || $driver_y >= [$hub_box yMax] || $y <= [$hub_box yMin] || $y >= [$hub_box yMax]} continue
    if {$driver_x > [$hub_box xMax] && $x < [$hub_box xMin]} {
      set new_x [expr {[$hub_box xMax] + 3 * $dbu}]
    } elseif {$driver_x < [$hub_box xMin] && $x > [$hub_box xMax]} {
      set new_x [expr {[$hub_box xMin] - 3 * $dbu - [[$load_inst getMaster] getWidth]}]
    } else {
      continue
    }
    lassign [$load_inst getLocation] old_x old_y
    $load_inst setLocation $new_x $old_y
    puts "clock repeater [$load_inst getName] moved across the hub to the side of its driver"
    incr moved
    continue
  }
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set loads {}
  set skip 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set skip 1
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$skip || $driver eq "" || ![llength $loads]} continue
  lassign [pin_xy $driver] driver_x driver_y
  foreach {box across} [list $hub_box horizontal $keepout_box horizontal $keepout_box vertical] {
    set x1 [$box xMin]; set x2 [$box xMax]; set y1 [$box yMin]; set y2 [$box yMax]
    set far {}
    foreach load $loads {
      lassign [pin_xy $load] x y
      if {$across eq "horizontal"} {
        set beside [expr {$driver_y > $y1 && $driver_y < $y2 && $y > $y1 && $y < $y2}]
        set apart [expr {($driver_x < $x1 && $x > $x2) || ($driver_x > $x2 && $x < $x1)}]
      } else {
        set beside [expr {$driver_x > $x1 && $driver_x < $x2 && $x > $x1 && $x < $x2}]
        set apart [expr {($driver_y < $y1 && $y > $y2) || ($driver_y > $y2 && $y < $y1)}]
      }
      if {$beside && $apart} {
        lappend far [get_pins [$load getName]]
      }
    }
    if {![llength $far]} continue
    if {$across eq "horizontal"} {
      set x [expr {($x1 + $x2) / 2.0}]
      set y [expr {$driver_y - $y1 < $y2 - $driver_y ? $y1 - 10 * $dbu : $y2 + 10 * $dbu}]
    } else {
      set x [expr {$driver_x - $x1 < $x2 - $driver_x ? $x1 - 2 * $dbu : $x2 + 2 * $dbu}]
      set y [expr {($y1 + $y2) / 2.0}]
    }
    insert_buffer -net [$net getName] -load_pins $far -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name eco_crossing_$crossings -net_name eco_crossing_net_$crossings
    incr crossings
    break
  }
}
puts "nets across the hub or the keep-out given a buffer beyond it: $crossings, clock repeaters moved: $moved"

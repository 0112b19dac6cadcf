# Pin slots on a horizontal layer, every second track from y_start up to y_end
proc pin_slots {layer y_start y_end} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set dbu [$block getDbUnitsPerMicron]
  set slots {}
  set index 0
  foreach y [$grid getGridY] {
    set y_um [expr {double($y) / $dbu}]
    if {$y_um < $y_start || $y_um > $y_end} continue
    if {[incr index] % 2} {
      lappend slots [list $y_um $layer]
    }
  }
  return $slots
}

# Places ports in the given order on the east or west edge, from y_start upward
# over the slots of all the given layers. Returns the y reached.
proc place_pin_group {patterns edge y_start layers {order ascending}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {$edge eq "east" ? double([$die xMax]) / $dbu : double([$die xMin]) / $dbu}]
  set top [expr {double([$die yMax]) / $dbu}]

  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_property $port name]
    }
    foreach name [lsort -dictionary $names] {
      if {$name ni $ports} { lappend ports $name }
    }
  }
  if {$order eq "descending"} {
    set ports [lreverse $ports]
  }

  set slots {}
  foreach layer $layers {
    lappend slots {*}[pin_slots $layer $y_start $top]
  }
  set slots [lsort -real -index 0 $slots]
  if {[llength $slots] < [llength $ports]} {
    error "[llength $ports] pins of $patterns do not fit on the $edge edge above $y_start"
  }

  set y $y_start
  foreach port $ports slot [lrange $slots 0 [expr {[llength $ports] - 1}]] {
    lassign $slot y layer
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
      -pin_size [list 0.3 [expr {double($width) / $dbu}]] -force_to_die_boundary
  }
  return $y
}

# Edge length in um that a group of ports takes at every second track
proc group_height {patterns layers} {
  set count [llength [get_ports $patterns]]
  set per_um 0.0
  foreach layer $layers {
    set pitch [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set per_um [expr {$per_um + 1.0 / (2 * $pitch)}]
  }
  return [expr {$count / $per_um + 1.0}]
}

# Places ports in the given order along the south edge, from west to east over
# every second track of the given segments, each {layer x_start x_end}.
proc place_pin_row {patterns segments} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set y [expr {double([[$block getDieArea] yMin]) / $dbu}]

  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_property $port name]
    }
    foreach name [lsort -dictionary $names] {
      if {$name ni $ports} { lappend ports $name }
    }
  }

  set slots {}
  foreach segment $segments {
    lassign $segment layer x_start x_end
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set index 0
    foreach x [[$block findTrackGrid $tech_layer] getGridX] {
      set x_um [expr {double($x) / $dbu}]
      if {$x_um < $x_start || $x_um > $x_end} continue
      if {[incr index] % 2} {
        lappend slots [list $x_um $layer]
      }
    }
  }
  set slots [lsort -real -index 0 $slots]
  if {[llength $slots] < [llength $ports]} {
    error "[llength $ports] pins of $patterns do not fit on the south edge, [llength $slots] slots"
  }

  foreach port $ports slot [lrange $slots 0 [expr {[llength $ports] - 1}]] {
    lassign $slot x layer
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
      -pin_size [list [expr {double($width) / $dbu}] 0.3] -force_to_die_boundary
  }
  return [llength $slots]
}

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(DESIGN_DB) holds no global-route grid"
}

# GRID
set out [open $::env(USAGE_OUT) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set columns [$grid getGridX]
set rows [$grid getGridY]
puts $out "x $columns"
puts $out "y $rows"

# CAPACITY AND USAGE
# The router keeps tracks under obstructions as used, so a gcell under a
# partition reads full on the layers that the partition blocks.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  puts $out "layer [$layer getName] [$layer getDirection]"
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set capacity {}
    set usage {}
    for {set column 0} {$column < [llength $columns]} {incr column} {
      lappend capacity [expr {int([$grid getCapacity $layer $column $row])}]
      lappend usage [expr {int([$grid getUsage $layer $column $row])}]
    }
    puts $out "c $capacity"
    puts $out "u $usage"
  }
}
close $out

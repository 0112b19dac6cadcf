set level $::env(LEVEL)
set script flow/$level/place.tcl

# LEVEL FLOW UP TO REPAIR
# CI runs the level's own placement script up to its first repair step, so the settings stay
# in one place.
set handle [open $script]
set lines [split [read $handle] \n]
close $handle
set stop [lsearch -regexp $lines {^\s*(estimate_parasitics|repair_)}]
if {$stop < 0} {
  error "$script has no repair step to stop at"
}
set prefix [join [lrange $lines 0 [expr {$stop - 1}]] \n]
if {![regexp -line {^\s*global_placement} $prefix]} {
  error "$script runs no global placement before its repair"
}
tee -variable messages [list uplevel #0 $prefix]

set problems {}

# CONSTRAINTS
foreach line [split $messages \n] {
  if {[regexp {\[WARNING STA-\d+\].*(not found|no valid objects)} $line]} {
    lappend problems "constraint matches nothing: $line"
  }
}
tee -quiet -variable unconstrained {check_setup -verbose -unconstrained_endpoints}
if {[regexp {(\d+) unconstrained endpoints} $unconstrained -> count]} {
  lappend problems "$count unconstrained endpoints"
  puts $unconstrained
}

# SUPPLIES
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies == 1} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies} {
  lappend problems "$open_supplies supply pins unconnected"
}

# MACROS AND LEGALITY
# Legalization is the quickest way to have every macro and row judged by check_placement.
detailed_placement
if {[catch {check_placement -verbose} result]} {
  lappend problems "placement: $result"
}

# GRID
# Judged after legalization, because a cell off its row leaves its supply pins apart from the rails.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    lappend problems "grid $net: $result"
  }
}

write_db $build/4_global.odb

foreach problem $problems {
  puts "CI FAIL $level: $problem"
}
if {[llength $problems]} {
  exit 1
}
puts "CI PASS $level: global placement with its constraints, supplies and macros"

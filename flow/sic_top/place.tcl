source flow/sic_top/setup.tcl
source flow/lib/scan.tcl

read_db $build/3_pdn.odb
read_sdc constraints/sic_top.sdc
source $platform/setRC.tcl
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
# SLVT cells are free here. With LVT and RVT only, the egress missed -50 ps
# after placement (run route4: -82.0 ps).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}

# GLOBAL PLACEMENT
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
set_placement_padding -global -left 1 -right 1

# EAST LOGIC
# The hub blocks M2 to M6, so no horizontal wire can cross it. Placed freely,
# the egress and the east stations spread west of the hub, and a global-route
# trial was left with 62,843 overflows over it (run route3). Fences did not
# serve: the placer spread a fence over the east half across the hub and the
# clusters inside it (8,084 cells left on them), and fences of one free box
# each, the channel and the strip, made it diverge (GPL-0305). So the east
# logic is started in its column after the initial placement, and the main
# placement, which then moves cells only by density and wire length, keeps
# most of it there (run route4). The station that carries ingress words to
# the east clusters is set in rows in the band below the hub, so that its
# wires run along the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set hub_box [[$block findInst u_hub] getBBox]
set hub_middle [expr {([$hub_box xMin] + [$hub_box xMax]) / 2}]
set east_cluster_box [[$block findInst u_cluster2] getBBox]

# East modules and where their cells start: the channel between the hub and
# the east clusters, or the strip along the east edge.
set channel_x [list [$hub_box xMax] [$east_cluster_box xMin]]
set strip_x [list [$east_cluster_box xMax] [$core xMax]]
set east_start [dict create \
  u_egress $channel_x u_prior_hub_slice $channel_x \
  {g_exchange_stations[2]} $channel_x {g_exchange_stations[3]} $channel_x \
  {g_cluster_stations[2]} $channel_x {g_cluster_stations[3]} $channel_x \
  u_llr_slice $strip_x u_prior_slice $strip_x]
set band_cells {}
foreach inst [$block getInsts] {
  if {[lindex [split [$inst getName] /] 0] eq "u_wr_east_station"} {
    lappend band_cells $inst
  }
}

# Band rows under the east half of the hub, filled from the west with a
# site between cells. A fence there made the placer diverge (GPL-0305).
set band_x1 [expr {$hub_middle + 5 * $dbu}]
set band_x2 [expr {[$hub_box xMax] - 5 * $dbu}]
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$core yMin] + 5 * $dbu && [$box yMax] <= [$hub_box yMin] - 5 * $dbu &&
      [$box xMin] <= $band_x1 && [$box xMax] >= $band_x2} {
    lappend band_rows [list [$box yMin] $row]
  }
}
set band_rows [lsort -integer -decreasing -index 0 $band_rows]
set site_width [[[lindex $band_rows 0 1] getSite] getWidth]
proc band_start {row x} {
  global site_width
  set origin [[$row getBBox] xMin]
  return [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
}
set row_index 0
set x [band_start [lindex $band_rows 0 1] $band_x1]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $band_cells] {
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $band_x2} {
    incr row_index
    if {$row_index >= [llength $band_rows]} {
      error "the band below the hub has no room for u_wr_east_station"
    }
    set x [band_start [lindex $band_rows $row_index 1] $band_x1]
  }
  lassign [lindex $band_rows $row_index] y row
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $site_width}]
}

# The initial placement pulls the east logic across the hub, which no
# horizontal wire can cross. After it, each east cell starts again at a
# random x inside its column at the y that it was given, and the main
# placement then starts from there; the seed is fixed so that runs repeat.
global_placement -density [setting PLACE_DENSITY] -skip_nesterov_place
expr {srand(1)}
set started 0
foreach inst [$block getInsts] {
  set module [lindex [split [$inst getName] /] 0]
  if {[llength [split [$inst getName] /]] < 2 || ![dict exists $east_start $module]} {
    continue
  }
  lassign [dict get $east_start $module] x1 x2
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set x [expr {$x1 + $dbu + int(rand() * ($x2 - $x1 - 2 * $dbu - $width))}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr started
}
puts "east cells started in their columns: $started"
global_placement -density [setting PLACE_DENSITY] -routability_driven -timing_driven -skip_initial_place
set astray 0
foreach inst [$block getInsts] {
  set module [lindex [split [$inst getName] /] 0]
  if {[llength [split [$inst getName] /]] > 1 && [dict exists $east_start $module] &&
      [lindex [$inst getLocation] 0] < [$hub_box xMax]} {
    incr astray
  }
}
puts "east cells west of the hub's east edge after placement: $astray"
foreach inst $band_cells {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# Three chains on clk and one on pclk, so no chain mixes clocks.
scan_stitch_chains {clk {0 1 2} pclk {3}} $build/scan_chains.txt

# REPAIR
# The resizer leaves a net under case analysis alone, so scan_en is freed
# while repair_design builds its buffer tree to the SE pins.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap

# LEGALIZATION
# The egress registers crowd the east channel, and with the default reach one
# of them found no free site (DPL-0036), so the legalizer may move a cell up
# to 54 um.
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

# SUPPLIES
# Placement and repair add buffers without supply connections, so the grid rules are applied again.
global_connect

# REPORTS
set timed [expr {[llength $::env(CLUSTER_LIB)] && [llength $::env(HUB_LIB)]}]
check_setup -unconstrained_endpoints > $build/reports/4_unconstrained.rpt
set report [open $build/reports/4_unconstrained.rpt]
set unconstrained [regexp -all -line {^\s*\S} [read $report]]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns
report_design_area
if {$timed && $unconstrained} {
  check_setup -verbose
  error "the placed top has unconstrained endpoints"
} elseif {!$timed} {
  puts "not checked: unconstrained endpoints (the partitions have no timing views)"
}

write_db $build/4_place.odb
write_def $build/4_place.def

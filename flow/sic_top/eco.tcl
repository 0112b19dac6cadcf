# ECO STAGE OF THE TOP
# Slews, hold and the skew of the port registers are repaired on the routed
# database with its own extracted parasitics, and the top is then routed
# again. The route stage repairs nothing on routed estimates (see
# flow/sic_top/route.tcl), and in run route9c the routed top missed hold at
# the fast corner by 26.8 ps at 119 scan-in pins of the egress records, had
# 357 pins over the slew limit at the slow corner on the egress's select nets
# and the halfway buffers that the placement put on them, and clocked the
# ingress slice 54.4 ps before the mean arrival. Cells on the paths under the
# setup margin after the last reroute are then swapped for their SLVT twins.
source flow/lib/setup.tcl
source flow/lib/vt.tcl
set ::clock_tree_built 1
load_stage 6_route.odb {slow fast}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set work $build/6_eco
file delete -force $work
file mkdir $work

# PARASITICS
# The kit has one set of extraction rules, used at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/6_route.spef
read_spef -corner slow $work/6_route.spef
read_spef -corner fast $work/6_route.spef
# Again after the parasitics, so that the port budgets count from the register
# that sign-off takes.
read_sdc constraints/[current_design].sdc
set report_commands [list \
  {report_worst_slack -max -digits 1} \
  {report_tns -digits 1} \
  {report_worst_slack -min -digits 1} \
  {report_tns -min -digits 1} \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}]
stage_report 6_eco_before $report_commands

# SNAPSHOT
# Every cell's master and place, and every net's pin count, so that the cells
# and nets that the repairs change are found afterwards. The fill is taken out
# first and placed again after the repairs.
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [llength [$net getITerms]]
  }
  return [list $cells $nets]
}
remove_fillers
lassign [snapshot] cells_before nets_before

# PORT REGISTERS
# Early taps of the port registers get padding buffers (flow/sic_top/port_taps.tcl).
source flow/sic_top/port_taps.tcl
puts "ECO: padding buffers in front of early port-register taps: [pad_port_taps]"

# REPAIR
# Slews and loads with a margin, since the wires of new repeaters are routed
# after this repair.
repair_design -slew_margin 15 -cap_margin 15
# Hold with scan_en free, so that the shift paths into the SI pins are
# repaired too, as at the tree stage.
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin 8} message]} {
  puts "hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]

# CROSSINGS
source flow/sic_top/crossings.tcl

# PLACEMENT
# Only new and resized cells are legalized: every other cell is locked, so
# that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [lrange [dict get $cells_before $name] 1 2] eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# CHANGED NETS
# The nets whose cells are new, resized or moved, or whose pin count changed,
# are counted for the log. The detailed router reads the old wires as routes
# of their own beside the new guides: with only the changed nets unrouted, its
# first round ended with 1.4 million violations and 4,618 nets whose pins the
# guides missed (run route10 trial on route9c). Every signal and clock wire is
# therefore removed, and the top is routed again from the new guides.
lassign [snapshot] cells_after nets_after
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed [$net getName] 1
    }
  }
}
dict for {name count} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != $count} {
    dict set changed $name 1
  }
}
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
set added [expr {[dict size $cells_after] - [dict size $cells_before]}]
puts "ECO: $added cells added, [dict size $changed] nets changed, $rewired nets unrouted"
global_connect

# GLOBAL ROUTE
# Guides for every net, with the route stage's settings. Incremental global
# routing on the loaded database routed nothing, and the detailed router then
# stopped with a segmentation fault, the new nets having no guides (run
# route10 trial on route9c).
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $build/reports/6_eco_congestion.rpt

# FILL
# As in the route stage: every row is filled, with the taps kept.
set fill_cells {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
# Every net is routed again. In run route9c the route stage's last rounds
# still took the violations down (627, 578, 565), so this stage runs twelve
# rounds where the route stage runs eight.
source flow/lib/eco_route.tcl
eco_detailed_route $build/reports/6_eco_drc.rpt $build/reports/6_eco_congestion.rpt 12
source flow/sic_top/eco_hold.tcl

# THRESHOLD SWAPS
# On the rerouted top's own extraction (flow/sic_top/eco_vt.tcl).
source flow/sic_top/eco_vt.tcl
write_db $work/rerouted.odb
exec env ECO_ODB=6_eco/rerouted openroad -exit -no_init -threads 1 flow/sic_top/eco_extract.tcl \
  > $work/extract_rerouted.log 2>@1
read_spef -corner slow $work/rerouted.spef
read_spef -corner fast $work/rerouted.spef
read_sdc constraints/[current_design].sdc
set swapped [swap_slow_paths $vt_setup_margin $vt_hold_margin]
set file [open $work/swaps.txt w]
dict for {name master} $swapped {
  puts $file "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $file
puts "ECO: [dict size $swapped] cells swapped to SLVT (6_eco/swaps.txt)"
stage_report 6_eco_vt $report_commands
write_db $build/6_eco.odb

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
# TIE CELLS
# Every tie-cell load gets a tie cell of its own, which the placement puts
# beside it. Synthesis leaves one TIEHI for the asynchronous set inputs of the
# reset synchronizer and of partition reset stages on both sides of the hub,
# and its net ran across the die through repeaters: crossing_016819/A read
# 336.7 ps at SS after the ECO stage's slew repair (trial on route12's ECO
# database), which the repair cannot mend on a tie cell's net.
foreach tie_pin {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout $tie_pin
}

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
set halo [expr {2 * $dbu}]

# East modules and where their cells start: the channel between the hub and
# the east clusters, or the strip along the east edge.
set channel_x [list [$hub_box xMax] [$east_cluster_box xMin]]
set strip_x [list [$east_cluster_box xMax] [$core xMax]]
# The stations of the east clusters are left free. Started in the channel as
# well, they crowded it and the clusters beside it (3,817 horizontal
# overflows over the east clusters against 1,636 without, run route6
# global-route trials).
# The east copy of the port enable is a top-level register, named by its
# signal. Left free it stood in the channel west of the hub (trial of run
# route8), 265 um from llr_valid.
set east_start [dict create \
  u_prior_hub_slice $channel_x \
  u_llr_slice $strip_x u_prior_slice $strip_x east_ports_open $strip_x]

# The egress stands in the band below the hub, under the hub's eg_ pins. Its
# cells start at random sites in that box, and any that the placer pulls out
# are clamped back to its edge. Boxes in the channels for the exchange
# stations of u_cluster1 to u_cluster3 moved the vertical overflow from the
# east channel to the west one and raised the total (run route7, trial B).
set boxes [dict create u_egress [list [expr {[$hub_box xMin] + $halo}] [expr {[$core yMin] + $halo}] \
  [expr {[$hub_box xMax] - $halo}] [expr {[$hub_box yMin] - $halo}]]]

proc top_module {inst} {
  set path [split [string map {\\ ""} [$inst getName]] /]
  if {[llength $path] < 2} {
    return ""
  }
  return [regsub {\..*$} [lindex $path 0] ""]
}

proc into_box {inst random} {
  global boxes
  lassign [dict get $boxes [top_module $inst]] x1 y1 x2 y2
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  if {$random} {
    set x [expr {$x1 + int(rand() * max(0, $x2 - $x1 - [$master getWidth]))}]
    set y [expr {$y1 + int(rand() * max(0, $y2 - $y1 - [$master getHeight]))}]
  } else {
    set x [expr {min(max($x, $x1), $x2 - [$master getWidth])}]
    set y [expr {min(max($y, $y1), $y2 - [$master getHeight])}]
  }
  $inst setLocation $x $y
}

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
# The east port enable's inverter and the gates that it drives are top-level
# cells as well. Left free, the inverter stood in the channel west of the hub,
# and llr_valid missed by 465 ps after the tree (run route9 trial).
proc top_level_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && ![[$cell getMaster] isBlock] && [string first / [$cell getName]] < 0} {
        lappend loads $cell
      }
    }
  }
  return $loads
}

set enable_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match {east_ports_open$*} [$inst getName]]} {
    dict set enable_cells [$inst getName] 1
    foreach first [top_level_loads $inst] {
      dict set enable_cells [$first getName] 1
      foreach second [top_level_loads $first] {
        dict set enable_cells [$second getName] 1
      }
    }
  }
}
puts "east port enable cells: [dict size $enable_cells]"

proc east_module {inst} {
  global east_start enable_cells
  set path [split [$inst getName] /]
  if {[dict exists $enable_cells [$inst getName]]} {
    return east_ports_open
  }
  if {[llength $path] < 2 || ![dict exists $east_start [lindex $path 0]]} {
    return ""
  }
  return [lindex $path 0]
}

proc start_in_column {inst} {
  global east_start dbu core
  lassign [dict get $east_start [east_module $inst]] x1 x2
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set x [expr {$x1 + $dbu + int(rand() * ($x2 - $x1 - 2 * $dbu - $width))}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
}

global_placement -density [setting PLACE_DENSITY] -skip_nesterov_place
expr {srand(1)}
set started 0
foreach inst [$block getInsts] {
  if {[east_module $inst] ne ""} {
    start_in_column $inst
    incr started
  }
}
set boxed 0
foreach inst [$block getInsts] {
  if {[dict exists $boxes [top_module $inst]]} {
    into_box $inst 1
    incr boxed
  }
}
puts "east cells started in their columns: $started, cells started in their boxes: $boxed"
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] 1
}
global_placement -density [setting PLACE_DENSITY] -routability_driven -timing_driven -skip_initial_place

# The main placement still spreads part of the east logic west of its column
# (1,631 cells over the west of the die in run route5, whose egress nets made
# 5,670 of the global-route overflows over the hub). In run route7 a third of
# u_llr_slice ended up in the east channel, 105 um from the rest across
# u_cluster3, and the path from llr_ready to its skid registers missed by
# 253 ps after the tree. Cells west of their column start again in it, and the
# legalizer finds them sites.
set astray 0
foreach inst [$block getInsts] {
  set module [east_module $inst]
  if {$module ne "" && [lindex [$inst getLocation] 0] < [lindex [dict get $east_start $module] 0]} {
    start_in_column $inst
    incr astray
  }
}
puts "east cells started again in their columns after placement: $astray"
set astray 0
foreach inst [$block getInsts] {
  set module [top_module $inst]
  if {[dict exists $boxes $module]} {
    lassign [dict get $boxes $module] x1 y1 x2 y2
    lassign [$inst getLocation] x y
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
      into_box $inst 0
      incr astray
    }
  }
}
puts "cells moved back into their boxes after placement: $astray"

# PORT BUFFERS
# The port buffers stayed where the initial placement had put them, beside
# logic that was later moved into its column. The LLR output buffers stood in
# the channel west of u_cluster3, 125 to 160 um from their pins, and the LLR
# outputs missed by up to 156 ps (run route7b). Each starts again at its pin.
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "port buffers started again at their pins: $moved"

# STALE REPEATERS
# The timing-driven placement buffers long wires for the places that it
# found, and the moves above leave those repeaters behind. The east port
# enable, started in the east strip, still drove a repeater in the channel
# west of the hub and back, and llr_valid missed by 716 ps (run route8a). The
# placement's buffers are removed, and repair_design buffers the nets again
# after the crossings.
set repeaters {}
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend repeaters [$inst getName]
  }
}
puts "repeaters of the timing-driven placement removed: [llength $repeaters]"
if {[llength $repeaters]} {
  remove_buffers {*}$repeaters
}
foreach inst $band_cells {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# Three chains on clk and one on pclk, so no chain mixes clocks.
scan_stitch_chains {clk {0 1 2} pclk {3}} $build/scan_chains.txt

# CROSSINGS
# The global router keeps a net inside the box of its pins, so a net with
# pins on both sides of the hub at mid-height was routed over it, where no
# horizontal track is free (40 nets, 5,163 overflows in run route6's
# placement trial). Such a net gets a buffer in the band above or below the
# hub, whichever is nearer its pins, which drives the loads on the far side.
# The keep-out gets the same treatment for nets that lie within its height,
# with the buffer in the gap below it or the space above it. Clock nets are
# left to the tree, and nets to a port on the far side to the port's own
# buffer.
#
# The placer leaves cells over both, and the legalizer then puts them in the
# channel on one side. Long-wire repeaters from the timing-driven placement
# ended up so at both sides of the hub, and their nets, which were not seen as
# crossings, made most of the overflow over it in run route6's trial E2. So
# the crossings are looked for on legal placements only.
set keepout_box ""
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] getDX] > 50 * $dbu} {
    set keepout_box [$blockage getBBox]
  }
}
if {$keepout_box eq ""} {
  error "no keep-out blockage in the floorplan"
}
set pocket_cluster_box [[$block findInst u_cluster1] getBBox]
set hub_inst [$block findInst u_hub]

# Each obstacle: its box, whether only nets within its height count, and the
# detour below and above it.
set obstacles [list \
  [dict create name hub box $hub_box within 0 x $hub_middle \
     below [expr {([$core yMin] + [$hub_box yMin] - $halo) / 2}] \
     above [expr {([$hub_box yMax] + $halo + [$core yMax]) / 2}]] \
  [dict create name keep-out box $keepout_box within 1 \
     x [expr {([$keepout_box xMin] + [$keepout_box xMax]) / 2}] \
     below [expr {([$pocket_cluster_box yMax] + [$keepout_box yMin]) / 2}] \
     above [expr {([$keepout_box yMax] + [$core yMax]) / 2}]]]

proc crossing_side {x box} {
  if {$x < [$box xMin]} {
    return west
  } elseif {$x > [$box xMax]} {
    return east
  }
  return ""
}

proc buffer_crossings {obstacle} {
  global block dbu hub_inst
  set box [dict get $obstacle box]
  set inserted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set skip 0
    set driver_side ""
    set sides [dict create west {} east {}]
    set ys [dict create west {} east {}]
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || [string equal -nocase [$mterm getName] clk]} {
        set skip 1
        break
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      # The hub's own pins count on the edge that they stand on.
      if {[$iterm getInst] eq $hub_inst && [dict get $obstacle name] eq "hub"} {
        set x [expr {$x - [$box xMin] < $dbu ? [$box xMin] - 1 : ([$box xMax] - $x < $dbu ? [$box xMax] + 1 : $x)}]
      }
      set side [crossing_side $x $box]
      if {[$iterm isOutputSignal]} {
        set driver_side $side
        set driver_y $y
      } elseif {$side ne ""} {
        dict lappend sides $side [$iterm getName]
        dict lappend ys $side $y
      }
    }
    foreach bterm [$net getBTerms] {
      set pin_box [$bterm getBBox]
      if {[$bterm getName] in {clk pclk}} {
        set skip 1
      } elseif {[$bterm getIoType] eq "INPUT"} {
        set driver_side [crossing_side [$pin_box xMin] $box]
        set driver_y [$pin_box yMin]
      } else {
        set side [crossing_side [$pin_box xMin] $box]
        if {$side ne ""} {
          dict lappend sides $side port
          dict lappend ys $side [$pin_box yMin]
        }
      }
    }
    if {$skip || $driver_side eq ""} continue
    set far [expr {$driver_side eq "west" ? "east" : "west"}]
    set loads [dict get $sides $far]
    if {![llength $loads] || "port" in $loads} continue

    set pin_ys [concat $driver_y [dict get $ys $far]]
    set y_low [tcl::mathfunc::min {*}$pin_ys]
    set y_high [tcl::mathfunc::max {*}$pin_ys]
    if {[dict get $obstacle within] && ($y_low < [$box yMin] || $y_high > [$box yMax])} continue

    set y_mean [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
    if {$y_mean < ([$box yMin] + [$box yMax]) / 2.0} {
      set y [dict get $obstacle below]
    } else {
      set y [dict get $obstacle above]
    }
    set load_pins [lmap load $loads {get_pins $load}]
    insert_buffer -net [$net getName] -load_pins $load_pins -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list [expr {double([dict get $obstacle x]) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name crossing_$::crossings -net_name crossing_net_$::crossings
    incr ::crossings
    incr inserted
  }
  return $inserted
}
set crossings 0

proc buffer_all_crossings {round} {
  global obstacles
  foreach obstacle $obstacles {
    puts "$round: [dict get $obstacle name] crossings buffered: [buffer_crossings $obstacle]"
  }
}

# PARTITION OUTPUT BUFFERS
# The partitions close their outputs against a 3 fF load, and the resizer
# cannot size a partition's pin. The hub's eg_data outputs drove up to 300 um
# of top wiring, and 181 loads missed the slew limit at sign-off, up to
# 406.8 ps (run route10). Every partition output whose net spans more than
# 30 um gets a BUFx6f at its pin, ahead of repair_design, which then buffers
# the rest of the net as a top net.
set pin_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x_low $pin_x; set x_high $pin_x; set y_low $pin_y; set y_high $pin_y
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found x y
      set x_low [expr {min($x_low, $x)}]; set x_high [expr {max($x_high, $x)}]
      set y_low [expr {min($y_low, $y)}]; set y_high [expr {max($y_high, $y)}]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      set x_low [expr {min($x_low, $x)}]; set x_high [expr {max($x_high, $x)}]
      set y_low [expr {min($y_low, $y)}]; set y_high [expr {max($y_high, $y)}]
    }
    if {($x_high - $x_low) + ($y_high - $y_low) < 30 * $dbu} continue
    insert_buffer -net [$net getName] -buffer_cell BUFx6f_ASAP7_75t_L \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name partition_out_$pin_buffers -net_name partition_out_net_$pin_buffers
    incr pin_buffers
  }
}
puts "partition outputs buffered at their pins: $pin_buffers"

# REPAIR
# The resizer leaves a net under case analysis alone, so scan_en is freed
# while repair_design builds its buffer tree to the SE pins. The crossings
# are buffered after that, because a band buffer placed ahead of it on the
# scan enable was left driving 3,741 pins (run route6). The detour to a
# crossing buffer broke the slew limit on 20 nets (up to 523 ps in run
# route7's trial), so repair_design runs again after each round, and its
# repeaters can make new crossings. The timing repair then sees the detours.
# Without a wire length limit the resizer left long nets unbuffered. The
# 686 um net from the end of scan chain 0 to scan_out[0] reached the port
# with a slew of 3.1 ns and missed by 211 ps (run route8b). A BUFx4f gave
# 760 ps at the end of 330 um, and slew grows with the square of length, so
# 200 um keeps a net near 280 ps.
set wire_limit 200
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $wire_limit
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {1000 200}
for {set round 1} {$round <= 3} {incr round} {
  set before $crossings
  buffer_all_crossings "round $round"
  if {$crossings == $before} break
  repair_design -max_wire_length $wire_limit
  detailed_placement -max_displacement {1000 200}
}
repair_timing -setup -skip_pin_swap
detailed_placement -max_displacement {1000 200}
buffer_all_crossings "after repair_timing"

# SLEWS THAT THE RESIZER LEAVES
# repair_design left a few long nets over the slew limit, among them the
# 330 um from a crossing buffer above the hub to the east copy of the port
# enable (760 ps, run route8b). Each such load gets a buffer halfway between
# it and its driver, which the legalizer then moves to the nearest free site.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
estimate_parasitics -placement
set halfway 0
foreach name [slew_violators] {
  set load [$block findITerm $name]
  set net [get_nets -of_objects [get_pins $name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  # Drivers over the limit are left to sign-off, as are partition pins.
  if {$load eq "NULL" || ![$load isInputSignal] || ![llength $driver] || [[[$load getInst] getMaster] isBlock]} {
    continue
  }
  lassign [[$load getInst] getLocation] load_x load_y
  lassign [[[$block findITerm [get_full_name $driver]] getInst] getLocation] driver_x driver_y
  insert_buffer -net [get_full_name $net] -load_pins [get_pins $name] -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]] \
    -buffer_name halfway_$halfway -net_name halfway_net_$halfway
  puts "halfway_$halfway before $name"
  incr halfway
}
puts "slew violators given a buffer halfway: $halfway"

# VERTICAL KEEP-OUT CROSSINGS
# Long-wire repeaters can stand in line above and below the keep-out, and the
# global router then ran their net straight through it (161 overflows on one
# egress net in run route11's placement trial). Such a net gets a buffer
# beside the keep-out, on the nearer side, which drives the far loads.
set keepout_x1 [$keepout_box xMin]
set keepout_x2 [$keepout_box xMax]
set keepout_y1 [$keepout_box yMin]
set keepout_y2 [$keepout_box yMax]
set vertical_crossings 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  if {$driver_x < $keepout_x1 || $driver_x > $keepout_x2} continue
  if {$driver_y > $keepout_y1 && $driver_y < $keepout_y2} continue
  set below [expr {$driver_y <= $keepout_y1}]
  set far_loads {}
  set far_x 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found x y
    if {$x < $keepout_x1 || $x > $keepout_x2} continue
    if {($below && $y >= $keepout_y2) || (!$below && $y <= $keepout_y1)} {
      lappend far_loads [get_pins [$iterm getName]]
      set far_x [expr {$far_x + $x}]
    }
  }
  if {![llength $far_loads]} continue
  set mean_x [expr {($far_x / [llength $far_loads] + $driver_x) / 2.0}]
  set side_x [expr {$mean_x < ($keepout_x1 + $keepout_x2) / 2.0 ? $keepout_x1 - 2 * $dbu : $keepout_x2 + 2 * $dbu}]
  insert_buffer -net [$net getName] -load_pins $far_loads -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [list [expr {double($side_x) / $dbu}] [expr {($keepout_y1 + $keepout_y2) / 2.0 / $dbu}]] \
    -buffer_name keepout_side_$vertical_crossings -net_name keepout_side_net_$vertical_crossings
  incr vertical_crossings
}
puts "nets across the keep-out from north to south given a buffer beside it: $vertical_crossings"

# LEGALIZATION
# The egress registers crowd the east channel, and with the default reach one
# of them found no free site (DPL-0036), so the legalizer may move a cell up
# to 54 um.
detailed_placement -max_displacement {1000 200}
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

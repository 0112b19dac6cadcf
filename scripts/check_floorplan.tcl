# TARGETS
set utilization_target {sic_cluster 0.54 sic_hub 0.46}
set utilization_tolerance 0.03
set layer_target {sic_cluster M5 sic_hub M6 sic_top M7}
set slvt_limit 0.32
set channel_limit 12.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set chain_target {
  sic_cluster {0 clk 1 clk 2 clk 3 clk}
  sic_hub {0 clk 1 clk 2 clk 3 clk}
  sic_top {0 clk 1 clk 2 clk 3 pclk}
}
set orientation_target {u_cluster0 MX u_cluster1 MX u_cluster2 MY u_cluster3 R180 u_hub R0}
set pin_side_target {
  sic_cluster {E {*}}
  sic_hub {W {up0_* dn0_* up1_* dn1_*} E {up2_* dn2_* up3_* dn3_* prior_*} S {eg_*}}
  sic_top {W {in_*} E {prior_* llr_*} N {psel penable pwrite paddr* pwdata* prdata* pready pslverr clk pclk}}
}
set exchange_tolerance 0.1
set north_group_band 32.0

set passed 0
set failed 0
set skipped 0

proc pass {name text} {
  incr ::passed
  puts "PASS $name: $text"
}

proc fail {name text} {
  incr ::failed
  puts "FAIL $name: $text"
}

proc skip {name text} {
  incr ::skipped
  puts "not checked: $name ($text)"
}

proc finish {} {
  puts "check_floorplan $::level: $::passed passed, $::failed failed, $::skipped skipped"
  exit [expr {$::failed > 0}]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# INPUTS
foreach name {LEVEL DESIGN_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set level "?"
    fail inputs "$name is not set"
    finish
  }
}
set level $::env(LEVEL)
set design $::env(DESIGN_DB)
if {![dict exists $layer_target $level]} {
  fail inputs "unknown level $level"
  finish
}
if {![file exists $design]} {
  fail inputs "$design does not exist"
  finish
}
set settings [glob -nocomplain flow/$level/*.mk flow/$level/*.tcl]
if {![llength $settings]} {
  fail inputs "flow/$level holds no settings"
  finish
}

if {[file extension $design] eq ".def"} {
  set platform /opt/orfs/flow/platforms/asap7
  if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  foreach lef [expr {[info exists ::env(LEF_FILES)] ? $::env(LEF_FILES) : {}}] {
    if {![file exists $lef]} {
      fail inputs "$lef does not exist"
      finish
    }
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail inputs "$design holds no design"
  finish
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "level $level, $design, die [format %.2f [microns [$die dx]]] x [format %.2f [microns [$die dy]]] um"

set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# UTILIZATION
set cell_area 0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$cell_area / (double([$core dx]) * [$core dy])}]
if {[dict exists $utilization_target $level]} {
  set target [dict get $utilization_target $level]
  set text [format "%.1f%% of the core against %.0f%% +- %.0f points" \
    [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $utilization_tolerance}]]
  if {abs($utilization - $target) <= $utilization_tolerance} {
    pass utilization $text
  } else {
    fail utilization $text
  }
} else {
  skip utilization "[format %.1f%% [expr {100 * $utilization}]] of the core, the specification sets no target here"
}

# ROUTING LAYERS
set top_layer [dict get $layer_target $level]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set found {}
foreach file $settings {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {- layer} [regexp -all -inline -line {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text] {
    lappend found $layer
  }
  foreach {- layer} [regexp -all -inline -line {set_routing_layers.*-signal\s+\S+-(\S+)} $text] {
    lappend found $layer
  }
}
if {![llength $found]} {
  fail layers "flow/$level sets no top routing layer"
} elseif {[llength [lsort -unique $found]] == 1 && [lindex $found 0] eq $top_layer} {
  pass layers "flow/$level routes signals up to $top_layer"
} else {
  fail layers "flow/$level sets [lsort -unique $found], the target is $top_layer"
}

set high {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
if {[llength $high]} {
  fail pin_layers "[llength $high] signal pins above $top_layer, first [lindex $high 0]"
} else {
  pass pin_layers "no signal pin above $top_layer"
}

# THRESHOLD VOLTAGES
set slvt 0
set logic 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  incr logic
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set share [expr {$logic ? double($slvt) / $logic : 0.0}]
set text [format "%d of %d cells SLVT (%.1f%%, limit %.0f%%)" $slvt $logic [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$share <= $slvt_limit} {
  pass slvt $text
} else {
  fail slvt $text
}

# MACROS
set legal {R0 MX MY R180}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
    fail macros "$name is not placed"
  } elseif {[dict exists $orientation_target $name] && $orient ne [dict get $orientation_target $name]} {
    fail macros "$name is $orient, planned [dict get $orientation_target $name]"
  } elseif {$orient ni $legal} {
    fail macros "$name is $orient, which is not one of $legal"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  } else {
    pass macros [format "%s %s %s at (%.2f, %.2f)" $name [[$inst getMaster] getName] $orient \
      [microns [$box xMin]] [microns [$box yMin]]]
  }
}
foreach name [dict keys $orientation_target] {
  if {$level eq "sic_top" && [$block findInst $name] eq "NULL"} {
    fail macros "$name is missing"
  }
}

# CHANNELS AND OVERLAPS
# Two partitions face each other across a channel where their facing edges share at least 10 um
# and lie less than 50 um apart.
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set x_gap [microns [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
    set y_gap [microns [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]]
    set pair "[$first getName] and [$second getName]"
    if {$x_gap < 0 && $y_gap < 0} {
      fail overlap "$pair overlap"
      continue
    }
    if {$level ne "sic_top"} continue
    foreach {gap shared} [list $x_gap [expr {-$y_gap}] $y_gap [expr {-$x_gap}]] {
      if {$shared < 10 || $gap < 0 || $gap >= 50} continue
      if {$gap <= $channel_limit + 0.001} {
        pass channels [format "%s %.2f um apart" $pair $gap]
      } else {
        fail channels [format "%s %.2f um apart, limit %.0f um" $pair $gap $channel_limit]
      }
    }
  }
}

# PIN SIDES
proc side {bterm} {
  set die $::die
  set box [$bterm getBBox]
  set slack [expr {$::dbu / 2}]
  if {[$box xMin] - [$die xMin] <= $slack} { return W }
  if {[$die xMax] - [$box xMax] <= $slack} { return E }
  if {[$die yMax] - [$box yMax] <= $slack} { return N }
  if {[$box yMin] - [$die yMin] <= $slack} { return S }
  return inside
}

set rules [dict get $pin_side_target $level]
set wrong {}
set counted 0
set span {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {edge patterns} $rules {
    foreach pattern $patterns {
      if {![string match $pattern $name]} continue
      incr counted
      set actual [side $bterm]
      if {$actual ne $edge} {
        lappend wrong "$name on $actual, planned $edge"
      } elseif {$level eq "sic_cluster"} {
        set box [$bterm getBBox]
        lappend span [microns [$box yMin]] [microns [$box yMax]]
      }
      break
    }
  }
}
if {!$counted} {
  fail pins "no pin matches the pin plan"
} elseif {[llength $wrong]} {
  fail pins "[llength $wrong] of $counted pins off their edge, first [lindex $wrong 0]"
} elseif {$level eq "sic_cluster"} {
  pass pins [format "%d signal pins in one east window, y %.2f to %.2f um" $counted \
    [tcl::mathfunc::min {*}$span] [tcl::mathfunc::max {*}$span]]
} else {
  pass pins "$counted pins on their planned edges"
}

# EXCHANGE PINS
# Every bit of a cluster's exchange bus must meet the hub's pin of the same bit at the same y,
# so that the top's wires cross the channel straight. The hub's pins are fixed in the hub
# abstract, so a cluster that moves leaves them behind. u_cluster0's window lies above the
# hub's north end, and its groups are held to the top of the hub's west edge instead.
if {$level eq "sic_top"} {
  set hub [$block findInst u_hub]
  foreach cluster {0 1 2 3} {
    set name u_cluster$cluster
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $hub eq "NULL"} {
      fail exchange_pins "$name or u_hub is missing"
      continue
    }

    set hub_count 0
    foreach iterm [$hub getITerms] {
      if {[regexp "^(up|dn)${cluster}_" [[$iterm getMTerm] getName]]} {
        incr hub_count
      }
    }
    set bits 0
    set missing {}
    set worst -1
    set worst_bit ""
    set lowest ""
    set highest ""
    set off_edge {}
    set hub_box [$hub getBBox]
    foreach iterm [$inst getITerms] {
      set bit [[$iterm getMTerm] getName]
      if {![regexp {^(up|dn)_} $bit]} continue
      incr bits
      set hub_pin [regsub {^(up|dn)_} $bit "\\1${cluster}_"]
      set hub_iterm [$hub findITerm $hub_pin]
      if {$hub_iterm eq "NULL"} {
        lappend missing $hub_pin
        continue
      }
      lassign [$hub_iterm getAvgXY] hub_found hub_x hub_y
      lassign [$iterm getAvgXY] found x y
      if {!$hub_found || !$found} {
        lappend missing [expr {$found ? $hub_pin : "$name/$bit"}]
        continue
      }
      if {$cluster == 0} {
        set box [$hub_iterm getBBox]
        if {[$box xMin] - [$hub_box xMin] > $dbu / 2} {
          lappend off_edge $hub_pin
        }
        set lowest [expr {$lowest eq "" ? [$box yMin] : min($lowest, [$box yMin])}]
        set highest [expr {$highest eq "" ? [$box yMax] : max($highest, [$box yMax])}]
      } elseif {abs($y - $hub_y) > $worst} {
        set worst [expr {abs($y - $hub_y)}]
        set worst_bit $bit
      }
    }

    if {!$bits} {
      fail exchange_pins "$name has no up_* or dn_* pins"
    } elseif {[llength $missing]} {
      fail exchange_pins "$name: [llength $missing] of $bits hub pins missing or without shapes, first [lindex $missing 0]"
    } elseif {$hub_count != $bits} {
      fail exchange_pins "$name has $bits exchange pins, u_hub has $hub_count in up${cluster}_* and dn${cluster}_*"
    } elseif {$cluster == 0} {
      set depth [microns [expr {[$hub_box yMax] - $lowest}]]
      set text [format "%s: %d hub pins at y %.3f to %.3f um, %.3f um down from the hub's north edge (band %.0f um)" \
        $name $bits [microns $lowest] [microns $highest] $depth $north_group_band]
      if {[llength $off_edge]} {
        fail exchange_pins "$name: [llength $off_edge] of $bits hub pins off the hub's west edge, first [lindex $off_edge 0]"
      } elseif {$depth > $north_group_band || $highest > [$hub_box yMax]} {
        fail exchange_pins $text
      } else {
        pass exchange_pins $text
      }
    } else {
      set text [format "%s: worst offset %.3f um at %s, %d bits checked (tolerance %.1f um)" \
        $name [microns $worst] $worst_bit $bits $exchange_tolerance]
      if {[microns $worst] <= $exchange_tolerance + 1e-6} {
        pass exchange_pins $text
      } else {
        fail exchange_pins $text
      }
    }
  }
}

# KEEP-OUT
if {$level eq "sic_top"} {
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set aspect [expr {$width / $height}]
  if {abs($aspect - 1.4) <= 0.005} {
    pass outline [format "%.2f x %.2f um, %.3f:1" $width $height $aspect]
  } else {
    fail outline [format "%.2f x %.2f um is %.3f:1, planned 1.4:1" $width $height $aspect]
  }

  set reach [expr {$width / 12.0 + 2.0}]
  set centre_x [expr {0.40 * $width}]
  set centre_y [expr {0.65 * $height}]
  set keepout [lmap value [list [expr {$centre_x - $reach}] [expr {$centre_y - $reach}] \
    [expr {$centre_x + $reach}] [expr {$centre_y + $reach}]] {expr {round($value * $dbu)}}]
  lassign $keepout kx1 ky1 kx2 ky2
  puts [format "keep-out with halo x %.2f to %.2f um, y %.2f to %.2f um" \
    [microns $kx1] [microns $kx2] [microns $ky1] [microns $ky2]]

  # A blockage or obstruction counts when it covers the whole keep-out to within one DBU.
  proc covers {box} {
    return [expr {[$box xMin] <= $::kx1 + 1 && [$box yMin] <= $::ky1 + 1 && [$box xMax] >= $::kx2 - 1 && [$box yMax] >= $::ky2 - 1}]
  }
  set keepout_blockage ""
  set largest 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
    set box [$blockage getBBox]
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    if {$area > $largest} {
      set largest $area
      set keepout_blockage $blockage
    }
  }
  if {$keepout_blockage eq ""} {
    fail keepout_placement "the design holds no hard placement blockage"
  } elseif {[covers [$keepout_blockage getBBox]]} {
    pass keepout_placement "a hard placement blockage covers the keep-out"
  } else {
    fail keepout_placement "the largest hard placement blockage does not cover the keep-out"
  }

  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers $box]} {
      lappend obstructed [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer $keepout_layers {
    if {$layer ni $obstructed} {
      lappend missing $layer
    }
  }
  if {[llength $missing]} {
    fail keepout_routing "no routing obstruction on [join $missing {, }]"
  } else {
    pass keepout_routing "routing obstructions on [join $keepout_layers {, }]"
  }

  # SHAPES IN THE KEEP-OUT
  # Cells and wires are held to the blockage box itself, which already holds the halo. A cell
  # may abut its edge, but a wire shape that touches it counts. On a routed database
  # (ROUTED=1) every net must carry wires, and a net whose wire cannot be read fails the check.
  set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]
  if {$keepout_blockage eq ""} {
    fail keepout_shapes "cells and wires not checked, the keep-out blockage is missing"
  } else {
    set box [$keepout_blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] kx1 ky1 kx2 ky2
    puts [format "keep-out blockage x %.3f to %.3f um, y %.3f to %.3f um" \
      [microns $kx1] [microns $kx2] [microns $ky1] [microns $ky2]]

    proc touches {x1 y1 x2 y2} {
      return [expr {$x2 >= $::kx1 && $x1 <= $::kx2 && $y2 >= $::ky1 && $y1 <= $::ky2}]
    }

    proc location {x1 y1 x2 y2} {
      return [format "(%.3f, %.3f) to (%.3f, %.3f) um" [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
    }

    # Via cuts are skipped, because each cut lies inside its own metal.
    proc via_hits {net via x y} {
      set hits {}
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $::keepout_layers} continue
        set corners [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        if {[touches {*}$corners]} {
          lappend hits [list $net [$layer getName] {*}$corners]
        }
      }
      return $hits
    }

    # Hits are listed by net, each with its layers and the box around its shapes in the keep-out.
    proc report_shapes {name what hits checked} {
      if {![llength $hits]} {
        pass $name "no $what shape on M1 to M7 touches the keep-out ($checked)"
        return
      }
      set layers [dict create]
      set nets [dict create]
      foreach hit $hits {
        lassign $hit net layer x1 y1 x2 y2
        dict incr layers $layer
        if {[dict exists $nets $net]} {
          lassign [dict get $nets $net] count net_layers bx1 by1 bx2 by2
          dict set nets $net [list [incr count] [lsort -unique [concat $net_layers $layer]] \
            [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
        } else {
          dict set nets $net [list 1 $layer $x1 $y1 $x2 $y2]
        }
      }
      set counts {}
      foreach layer $::keepout_layers {
        if {[dict exists $layers $layer]} {
          lappend counts "$layer [dict get $layers $layer]"
        }
      }
      fail $name "[llength $hits] $what shapes of [dict size $nets] nets touch the keep-out ([join $counts {, }]), $checked"
      set shown 0
      dict for {net entry} $nets {
        lassign $entry count net_layers x1 y1 x2 y2
        puts "  $net: $count on [join $net_layers {, }], [location $x1 $y1 $x2 $y2]"
        if {[incr shown] == 20 && [dict size $nets] > 20} {
          puts "  and [expr {[dict size $nets] - 20}] more nets"
          break
        }
      }
    }

    # Cells
    set intruders {}
    set placed 0
    foreach inst [$block getInsts] {
      incr placed
      set box [$inst getBBox]
      if {[$box xMax] > $kx1 && [$box xMin] < $kx2 && [$box yMax] > $ky1 && [$box yMin] < $ky2} {
        lappend intruders "[$inst getName] [[$inst getMaster] getName] [location [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
      }
    }
    if {[llength $intruders]} {
      fail keepout_cells "[llength $intruders] instances overlap the keep-out"
      foreach intruder [lrange $intruders 0 19] {
        puts "  $intruder"
      }
    } else {
      pass keepout_cells "no instance overlaps the keep-out ($placed instances, fill and taps included)"
    }

    # Supply wires
    set grid_wires 0
    set grid_shapes 0
    set grid_hits {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        incr grid_wires
        foreach shape [$swire getWires] {
          incr grid_shapes
          if {![touches [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getBlockVia]
            }
            lappend grid_hits {*}[via_hits [$net getName] $via {*}[$shape getViaXY]]
          } elseif {[[$shape getTechLayer] getName] in $keepout_layers} {
            set layer [[$shape getTechLayer] getName]
            lappend grid_hits [list [$net getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    if {!$grid_wires && !$routed} {
      skip keepout_grid "the design has no power grid yet"
    } elseif {!$grid_wires} {
      fail keepout_grid "the routed design has no special wires"
    } else {
      report_shapes keepout_grid special $grid_hits "$grid_shapes special shapes read"
    }

    # Signal and clock wires
    set path_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    set decoder [odb::dbWireDecoder]
    set wired_nets 0
    set wire_shapes 0
    set wire_hits {}
    set unread {}
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      incr wired_nets
      set name [$net getName]
      set status [catch {
        $decoder begin $wire
        set points 0
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
          if {$opcode in $path_opcodes} {
            set points 0
          } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
              lassign [$decoder getPoint] x y
            } else {
              lassign [$decoder getPoint_ext] x y
            }
            incr points
            if {$points == 1} continue
            set shape [$wire getShape [$decoder getJunctionId]]
            set layer [[$shape getTechLayer] getName]
            incr wire_shapes
            set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$layer in $keepout_layers && [touches {*}$corners]} {
              lappend wire_hits [list $name $layer {*}$corners]
            }
          } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            incr wire_shapes
            lappend wire_hits {*}[via_hits $name $via $x $y]
          } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            # A patch is stored as four offsets from the last point of its path.
            set id [$decoder getJunctionId]
            lassign [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] dx1 dy1 dx2 dy2
            set layer [[$decoder getLayer] getName]
            incr wire_shapes
            set corners [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
            if {$layer in $keepout_layers && [touches {*}$corners]} {
              lappend wire_hits [list $name $layer {*}$corners]
            }
          }
        }
      } message]
      if {$status} {
        lappend unread "$name ($message)"
      }
    }
    if {[llength $unread]} {
      fail keepout_signal_wires "the wires of [llength $unread] nets could not be read, first [lindex $unread 0]"
    } elseif {!$wired_nets && !$routed} {
      skip keepout_signal_wires "no net carries wires yet, so no signal routing was checked"
    } elseif {!$wired_nets} {
      fail keepout_signal_wires "the routed design holds no net wires"
    } else {
      report_shapes keepout_signal_wires net $wire_hits "$wire_shapes shapes of $wired_nets routed nets read"
    }
  }
}

# SCAN
# The chains are read from the file that scan_stitch_chains writes beside the database, and
# each is traced through the SI pins of the database itself.
source flow/lib/scan.tcl
set scan_flops {}
set stitched 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
set chain_file [file join [file dirname $design] scan_chains.txt]
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_file $::env(SCAN_CHAINS)
}

if {![llength $scan_flops]} {
  fail scan "no scan flops in the design"
} elseif {!$stitched} {
  skip scan "[llength $scan_flops] scan flops, chains are stitched after global placement"
} elseif {![file exists $chain_file]} {
  fail scan "$stitched scan inputs are connected, but $chain_file does not exist"
} else {
  set handle [open $chain_file]
  set chains [dict create]
  set members [dict create]
  set bit ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> bit clock length]} {
      dict set chains $bit [list $clock $length]
      dict set members $bit {}
    } elseif {$line ne "" && $bit ne ""} {
      dict lappend members $bit $line
    }
  }
  close $handle

  # Repair may have buffered the scan wires, so a driver is looked for behind buffers and inverters.
  proc scan_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver [scan_driver $net]
      if {$driver eq ""} {
        return ""
      }
      if {[string match *dbBTerm* $driver]} {
        return [$driver getName]
      }
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return [$inst getName]
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  set expected [dict get $chain_target $level]
  set chained [dict create]
  set problems {}
  foreach bit [lsort -integer [dict keys $expected]] {
    set clock [dict get $expected $bit]
    if {![dict exists $chains $bit]} {
      lappend problems "chain $bit is missing"
      continue
    }
    lassign [dict get $chains $bit] listed_clock listed_length
    set flops [dict get $members $bit]
    if {$listed_clock ne $clock} {
      lappend problems "chain $bit is on $listed_clock, planned $clock"
    }
    if {[llength $flops] != $listed_length || ![llength $flops]} {
      lappend problems "chain $bit lists [llength $flops] flops against $listed_length"
      continue
    }
    set previous "scan_in\[$bit\]"
    foreach name $flops {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
        lappend problems "chain $bit: $name is not a scan flop of the design"
        break
      }
      if {[scan_source [[$inst findITerm SI] getNet]] ne $previous} {
        lappend problems "chain $bit is broken at $name, whose SI does not come from $previous"
        break
      }
      set root [scan_clock_root [$inst findITerm CLK]]
      if {$root ne $clock} {
        lappend problems "chain $bit mixes clocks: $name is on '$root'"
        break
      }
      dict incr chained $name
      set previous $name
    }
    set out [$block findBTerm "scan_out\[$bit\]"]
    if {$out eq "NULL" || [scan_source [$out getNet]] ne [lindex $flops end]} {
      lappend problems "chain $bit does not end on scan_out\[$bit\]"
    }
  }
  foreach bit [dict keys $chains] {
    if {![dict exists $expected $bit]} {
      lappend problems "chain $bit is not planned at this level"
    }
  }
  set outside 0
  foreach inst $scan_flops {
    if {![dict exists $chained [$inst getName]]} {
      incr outside
    }
  }
  if {$outside} {
    lappend problems "$outside scan flops are in no chain"
  }
  dict for {name count} $chained {
    if {$count > 1} {
      lappend problems "$name is in $count chains"
    }
  }

  set lengths {}
  foreach bit [lsort -integer [dict keys $chains]] {
    lappend lengths "$bit [lindex [dict get $chains $bit] 0] [llength [dict get $members $bit]]"
  }
  if {[llength $problems]} {
    fail scan "[llength $problems] problems, first [lindex $problems 0]"
    foreach problem [lrange $problems 1 end] {
      puts "  $problem"
    }
  } else {
    pass scan "[llength $scan_flops] scan flops in [dict size $chains] chains ([join $lengths {, }])"
  }
}

finish

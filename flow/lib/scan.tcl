# SCAN INSERTION

# Plain flop master to scan master. DFFHQx4 is kept out of synthesis because
# it has no scan twin, so it is reported here rather than mapped.
set ::scan_twin_pattern {^DFFHQN(x[123])_(ASAP7_75t_[A-Z]+)$}

proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: port $port not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# The net that an input port drives, past a port buffer if the flow has
# inserted one.
proc scan_input_net {block port} {
  set net [scan_port_net $block $port]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [scan_iterm_net $block [$inst findITerm Y]]
    }
  }
  return $net
}

proc scan_iterm_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Follow a clock pin back through buffers, inverters and clock gates to the
# port that drives it. Works before and after the clock tree is built.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Remove a net that has lost its last load, with the tie cells and buffers
# that only drove it.
proc scan_remove_dangling {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      return
    }
  }
  set upstream {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend upstream [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach upper $upstream {
    scan_remove_dangling $upper
  }
}

# Does this flop drive the data pin of an unscanned flop, directly or
# through buffers and inverters?
proc scan_feeds_unscanned_flop {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
          return 1
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc scan_flop_center {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_location {block port} {
  set bterm [$block findBTerm $port]
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set box [$pin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# FLOP SWAP
# Run before the power grid. SI is left open until the chains are stitched
# after global placement, so that scan wiring does not pull the placement.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net $block scan_en]

  set swapped 0
  set already 0
  set excluded [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr excluded "macro ($name)"
      continue
    }
    if {[string match SDFH* $name]} {
      incr already
      continue
    }
    if {![regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      continue
    }
    if {![regexp $::scan_twin_pattern $name -> drive suffix]} {
      if {[string match DFFASRHQN* $name]} {
        dict incr excluded "asynchronous reset ($name)"
      } else {
        dict incr excluded "no scan twin ($name)"
      }
      continue
    }
    set twin [$db findMaster SDFH${drive}_$suffix]
    if {$twin eq "NULL"} {
      error "scan: master SDFH${drive}_$suffix not loaded"
    }

    # odb cannot swap masters with different pin sets, so the flop is rebuilt
    # under its own name with the same connections and placement.
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set module [$inst getModule]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      $module addInst $flop
    }
    incr swapped
  }

  puts "scan: $swapped flops swapped to SDFH, $already already scan flops"
  dict for {reason count} $excluded {
    puts "scan: excluded $count, $reason"
  }
  return $swapped
}

# CHAIN STITCHING
# chains: clock port name to list of scan port bits, e.g. {clk {0 1 2} pclk {3}}.
# Flops are ordered in a serpentine over horizontal bands and the serpentine is
# cut into chains of equal length, so every chain covers one compact region.
proc scan_stitch_chains {chains {chain_file ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scan_enable [scan_input_net $block scan_en]

  # collect scan flops by clock
  set flops_by_clock [dict create]
  set unplaced 0
  set unscanned [dict create]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      dict incr unscanned $name
    }
    if {![string match SDFH* $name]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
      incr unplaced
    }
    set clock [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $chains $clock]} {
      error "scan: [$inst getName] is clocked by '$clock', which has no chain"
    }
    dict lappend flops_by_clock $clock $inst
    set se [$inst findITerm SE]
    if {[$se getNet] ne $scan_enable} {
      $se disconnect
      $se connect $scan_enable
    }
  }
  if {$unplaced > 0} {
    error "scan: $unplaced scan flops are not placed, stitch after global placement"
  }
  if {[dict size $flops_by_clock] == 0} {
    error "scan: no scan flops found"
  }

  set report {}
  set moved_ends 0
  dict for {clock bits} $chains {
    if {![dict exists $flops_by_clock $clock]} {
      error "scan: no scan flops on clock $clock"
    }
    set flops [dict get $flops_by_clock $clock]
    set count [llength $flops]
    if {$count < [llength $bits]} {
      error "scan: $count flops on $clock for [llength $bits] chains"
    }

    # serpentine order
    set placed {}
    lassign [scan_flop_center [lindex $flops 0]] x_min y_min
    set x_max $x_min
    set y_max $y_min
    foreach flop $flops {
      lassign [scan_flop_center $flop] x y
      lappend placed [list $flop $x $y]
      set x_min [expr {min($x_min, $x)}]
      set x_max [expr {max($x_max, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set y_max [expr {max($y_max, $y)}]
    }
    # A band of sqrt(3A/n) minimizes the serpentine length for n flops
    # spread over an area A.
    set area [expr {double($x_max - $x_min + $dbu) * ($y_max - $y_min + $dbu)}]
    set band [expr {max(1, int(sqrt(3.0 * $area / $count)))}]
    set keyed {}
    foreach entry $placed {
      lassign $entry flop x y
      set row [expr {($y - $y_min) / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $flop $row $along]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend ordered [lindex $entry 0]
    }

    set chain_count [llength $bits]
    for {set index 0} {$index < $chain_count} {incr index} {
      set bit [lindex $bits $index]
      set first [expr {$index * $count / $chain_count}]
      set last [expr {($index + 1) * $count / $chain_count - 1}]
      set chain [lrange $ordered $first $last]

      # face the placed ports
      set in_location [scan_port_location $block "scan_in\[$bit\]"]
      set out_location [scan_port_location $block "scan_out\[$bit\]"]
      if {$in_location ne "" && $out_location ne ""} {
        set head [scan_flop_center [lindex $chain 0]]
        set tail [scan_flop_center [lindex $chain end]]
        set forward [expr {[scan_distance $in_location $head] + [scan_distance $tail $out_location]}]
        set backward [expr {[scan_distance $in_location $tail] + [scan_distance $head $out_location]}]
        if {$backward < $forward} {
          set chain [lreverse $chain]
        }
      }

      # A chain must not end on a flop that feeds a synchronizer, so the
      # nearest flop that does not is swapped into the last place.
      if {[scan_feeds_unscanned_flop [lindex $chain end]]} {
        for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
          if {![scan_feeds_unscanned_flop [lindex $chain $position]]} {
            set tail [lindex $chain end]
            lset chain end [lindex $chain $position]
            lset chain $position $tail
            incr moved_ends
            break
          }
        }
        if {$position < 0} {
          error "scan: every flop of chain $bit feeds an unscanned flop"
        }
      }

      # stitch
      set previous [scan_input_net $block "scan_in\[$bit\]"]
      set wire 0
      set last_center ""
      foreach flop $chain {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set previous [scan_iterm_net $block [$flop findITerm QN]]
        set center [scan_flop_center $flop]
        if {$last_center ne ""} {
          set wire [expr {$wire + [scan_distance $last_center $center]}]
        }
        set last_center $center
      }

      # scan_out from the last flop through a buffer
      set port "scan_out\[$bit\]"
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        error "scan: port $port not found"
      }
      set old_net [$bterm getNet]
      if {$old_net ne "NULL"} {
        $bterm disconnect
        scan_remove_dangling $old_net
        if {[$block findNet $port] ne "NULL"} {
          [$block findNet $port] rename "${port}_unused"
        }
      }
      set out_net [odb::dbNet_create $block $port]
      $bterm connect $out_net
      set tail [lindex $chain end]
      regexp {_(ASAP7_75t_[A-Z]+)$} [[$tail getMaster] getName] -> suffix
      set buffer_name "scan_out${bit}_buffer"
      if {[$block findInst $buffer_name] ne "NULL"} {
        odb::dbInst_destroy [$block findInst $buffer_name]
      }
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_$suffix] $buffer_name]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      $buffer setLocation {*}[$tail getLocation]
      $buffer setPlacementStatus PLACED

      set length [llength $chain]
      set parity [expr {$length % 2 ? "inverting" : "non-inverting"}]
      puts [format "scan: chain %2d on %-5s %6d flops, %s, %.0f um" $bit $clock $length $parity [expr {double($wire) / $dbu}]]
      lappend report [list $bit $clock $chain]
    }
  }
  puts "scan: $moved_ends chain ends moved off flops that feed synchronizers"
  dict for {name count} $unscanned {
    puts "scan: not in a chain, $count $name"
  }

  if {$chain_file ne ""} {
    set stream [open $chain_file w]
    foreach entry $report {
      lassign $entry bit clock chain
      puts $stream "chain $bit $clock [llength $chain]"
      foreach flop $chain {
        puts $stream [$flop getName]
      }
    }
    close $stream
  }
}

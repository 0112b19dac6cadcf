# PORT REGISTERS
# Sign-off holds the registers on port paths within 5% of the period of the
# mean clock arrival. The tree stage balances its taps on global routes, and
# once routed the tap of the ingress slice came 54.4 ps before the mean at
# the slow corner (run route9c). A tap whose port registers come more than
# 40 ps early gets padding buffers in front of it, one for each 20 ps beyond
# 25 ps, as the tree stage pads its taps. Both passes of the ECO stage run
# this: the first pass routes every net again, which moves the clock wires,
# and in run route14 the ingress slice's registers were 76.3 ps early at
# sign-off after the first pass had padded their tap for -68.3 ps.

# The tap above a register: the clock net's drivers are followed up to a
# buffer named clock_tap_*.
proc tap_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[string match clock_tap_* [$cell getName]]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# Pads early taps and returns the number of padding buffers added. Their
# names continue the numbering of those already in the database.
proc pad_port_taps {} {
  set block [ord::get_db_block]
  set period [get_property [get_clocks clk] period]
  set data_inputs [get_ports -quiet {in_valid in_data* prior_valid prior_data* llr_ready}]
  set data_outputs [get_ports -quiet {in_ready prior_ready llr_valid llr_data*}]
  set port_registers {}
  foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 5000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_registers [get_full_name [[get_property $path_end endpoint] instance]] 1
  }
  foreach path_end [find_timing_paths -to $data_outputs -path_delay max -group_path_count 5000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_registers [get_full_name [[get_property $path_end startpoint] instance]] 1
  }
  set port_registers [dict keys $port_registers]
  lassign [::clock_arrival::measure clk] clock_name latencies means
  set mean [expr {[dict get $means slow] * 1e12}]

  # The registers are looked up through the timer: the database escapes the
  # brackets of bus bits in its names, so that findInst with the timer's name
  # found no register of a bus (every data register of the ingress slice was
  # left out in run route14, whose sign-off then read its port registers
  # 76.3 ps early).
  set tap_offsets {}
  set skipped 0
  foreach name $port_registers {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      incr skipped
      continue
    }
    set pin [get_pins $name/CLK]
    if {![dict exists $latencies $pin slow]} {
      incr skipped
      continue
    }
    set offset [expr {[dict get $latencies $pin slow] * 1e12 - $mean}]
    set tap [tap_of $inst]
    if {$tap eq ""} {
      incr skipped
      continue
    }
    set tap_name [$tap getName]
    if {![dict exists $tap_offsets $tap_name] || $offset < [dict get $tap_offsets $tap_name]} {
      dict set tap_offsets $tap_name $offset
    }
  }
  puts [format "ECO: %d port registers (%d without a clock pin, latency or tap), mean clock arrival %.1f ps at the slow corner, limit %.1f ps" \
    [llength $port_registers] $skipped $mean [expr {0.05 * $period}]]
  set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set pad_index 0
  while {[$block findInst eco_clock_pad_$pad_index] ne "NULL"} {
    incr pad_index
  }
  set added 0
  dict for {tap_name offset} $tap_offsets {
    set count [expr {$offset < -40.0 ? round((-$offset - 25.0) / 20.0) : 0}]
    puts [format "ECO: port registers of %s from %.1f ps, %d padding buffers" $tap_name $offset $count]
    set tap [$block findInst $tap_name]
    for {set i 0} {$i < $count} {incr i} {
      set input [$tap findITerm A]
      set feed [$input getNet]
      set pad [odb::dbInst_create $block $pad_master eco_clock_pad_$pad_index]
      $pad setLocation {*}[$tap getLocation]
      $pad setPlacementStatus PLACED
      set net [odb::dbNet_create $block eco_clock_pad_${pad_index}_net]
      $net setSigType CLOCK
      [$pad findITerm A] connect $feed
      [$pad findITerm Y] connect $net
      $input disconnect
      $input connect $net
      incr pad_index
      incr added
    }
  }
  return $added
}

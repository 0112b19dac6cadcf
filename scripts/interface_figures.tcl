# Run in openroad from the project's root, one corner a session: FIG_CORNER=SS, TT or FF,
# FIG_SPEF=<the top's sign-off extraction at that corner>, BUILD_DIR, PLATFORM_DIR and
# PARTITION_DIRS as for the top's stages. Prints the clock arrivals and the worst slack by
# interface that the integration notes give, the slacks with the SDC's derates.
if {![file isfile $::env(FIG_SPEF)]} {
  puts "FIGURES FAIL: no $::env(FIG_SPEF)"
  exit 1
}
source flow/lib/setup.tcl
source flow/lib/vt.tcl
set corner $::env(FIG_CORNER)
set ::clock_tree_built 1
load_stage 6_final.odb [dict get {SS slow TT typical FF fast} $corner]

# PARASITICS
# The sign-off's SPEF keeps the flat names under the divider '|'.
sta::set_path_divider |
read_spef $::env(FIG_SPEF)
sta::set_path_divider /
read_sdc constraints/sic_top.sdc

proc ps {value} {
  return [format %.1f $value]
}

# SLACK BY INTERFACE
# The worst path from the interface's inputs and the worst to its outputs,
# for setup and hold.
set interfaces {
  ingress {in_valid in_ready in_data*}
  priors {prior_valid prior_ready prior_data*}
  llrs {llr_valid llr_ready llr_data*}
  apb {psel penable pwrite paddr* pwdata* prdata* pready pslverr}
  scan {scan_in* scan_out*}
  rst_n {rst_n}
  presetn {presetn}
}
dict for {interface patterns} $interfaces {
  set ports [get_ports $patterns]
  foreach direction {input output} {
    set side [get_ports -quiet $patterns -filter "direction == $direction"]
    if {![llength $side]} continue
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach check {max min} {
      set worst ""
      foreach end [find_timing_paths $key $side -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
      }
      set name [expr {$check eq "max" ? "setup" : "hold"}]
      if {$worst eq ""} {
        puts "$corner $interface $direction $name: no path"
      } else {
        puts "$corner $interface $direction $name: [ps [lindex $worst 0]] ps, [lindex $worst 1] to [lindex $worst 2]"
      }
    }
  }
}

# CLOCK ARRIVALS
# The top's own registers, without the SDC's derates; the partitions' clock
# pins are left out. A port register is one that a data port reaches or is
# reached from.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
proc own_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match *ASAP7* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set data_ports [get_ports -filter "name != clk && name != pclk && name != scan_en"]
set port_cells {}
foreach port $data_ports {
  set input [expr {[get_property $port direction] eq "input"}]
  set pins {}
  foreach end [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay max \
                 -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins [get_property $end [expr {$input ? "endpoint" : "startpoint"}]]
  }
  foreach pin $pins {
    if {[sta::object_type $pin] eq "Pin"} {
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

foreach clock {clk pclk} {
  set pins [own_clock_pins $clock]
  set total 0.0
  set earliest ""
  set latest ""
  set worst_slew 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set total [expr {$total + $arrival}]
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest [list [get_full_name $pin] $arrival]
    }
    if {$latest eq "" || $arrival > [lindex $latest 1]} {
      set latest [list [get_full_name $pin] $arrival]
    }
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
  }
  set mean [expr {$total / [llength $pins]}]
  set port_worst ""
  foreach pin $pins {
    if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} continue
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {$port_worst eq "" || abs($offset) > abs([lindex $port_worst 1])} {
      set port_worst [list [get_full_name $pin] $offset]
    }
  }
  puts "$corner $clock: [llength $pins] registers, mean arrival [ps $mean] ps,\
    earliest [ps [lindex $earliest 1]] ps ([lindex $earliest 0]),\
    latest [ps [lindex $latest 1]] ps ([lindex $latest 0]),\
    spread [ps [expr {[lindex $latest 1] - [lindex $earliest 1]}]] ps,\
    worst clock pin slew [ps $worst_slew] ps"
  puts "$corner $clock: worst port register [ps [lindex $port_worst 1]] ps from the mean ([lindex $port_worst 0])"
}

# Run in sta: FLAT_CORNER=SS or FF, FLAT_OUT=<folder of the sign-off runs>, FLAT_SDC=<the top's
# handed-over functional SDC>, FLAT_REPORT=<file>.
# Each level's netlist and parasitics are those that the sign-off runs wrote.
set corner $::env(FLAT_CORNER)
set runs $::env(FLAT_OUT)
set platform $::env(PLATFORM_DIR)
set report_file $::env(FLAT_REPORT)
set partitions {u_cluster0 sic_cluster u_cluster1 sic_cluster u_cluster2 sic_cluster u_cluster3 sic_cluster u_hub sic_hub}

proc need {path} {
  if {![file isfile $path]} {
    puts "FLAT FAIL: missing $path"
    exit 1
  }
  return $path
}

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2[12]*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# NETLISTS
foreach level {sic_cluster sic_hub sic_top} {
  read_verilog [need $runs/$level/layout/final.v]
}
link_design sic_top

# PARASITICS
# The SPEFs keep the netlists' flat names, which hold '/', under the divider '|'.
# sta takes '/' as its divider, so those names are escaped in a copy.
proc escaped_spef {level} {
  global runs corner report_file
  set copy [file dirname $report_file]/${level}_$corner.spef
  exec sed -e {s#^\*DIVIDER |#*DIVIDER /#} -e {/^\*[0-9]/ s#/#\\/#g} \
    [need $runs/$level/parasitics/$corner.spef] > $copy
  return $copy
}
read_spef [escaped_spef sic_top]
foreach level {sic_cluster sic_hub} {
  set spef($level) [escaped_spef $level]
}
foreach {instance level} $partitions {
  read_spef -path $instance $spef($level)
}

# CONSTRAINTS
# The top's constraints as handed over cover the whole chip, with the port budgets resolved
# against a register at the top's mean clock arrival. Read here, constraints/sic_top.sdc took
# its reference register from the flat netlist's arrivals, 29 to 41 ps before the top's mean at
# FF, and flat hold missed by 0.2 to 11.9 ps at the ingress ports (run release1).
# The SRAM view is typical only, so its arcs carry 10% as in the partitions' own constraints.
read_sdc [need $::env(FLAT_SDC)]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# REPORT
# Setup at SS, hold at SS and FF
set checks [expr {$corner eq "FF" ? {min} : {max min}}]
set report [open $report_file w]
set worst {}
foreach check $checks {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  dict set worst $check [sta::worst_slack -$check]
  puts $report "corner $corner, $name"
  puts $report [format "%-24s %10.1f ps" "whole chip" [dict get $worst $check]]

  # Paths that enter or leave each partition, against the whole chip
  foreach {instance level} $partitions {
    foreach direction {in out} {
      set pins [get_pins -quiet $instance/* -filter "direction == ${direction}put"]
      set pins [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] "*/clk"]
      set path [find_timing_paths -path_delay $check -through [get_pins $pins] -group_path_count 1]
      if {[llength $path]} {
        set slack [get_property [lindex $path 0] slack]
        puts $report [format "%-24s %10.1f ps" "$instance $direction" $slack]
      } else {
        puts $report [format "%-24s %10s" "$instance $direction" "no path"]
      }
    }
  }
  report_checks -path_delay $check -group_path_count 3 -digits 1 > $report_file.$name.paths
}
report_parasitic_annotation -report_unannotated > $report_file.annotation
close $report

# Every driver of a net with loads must have parasitics. The tree's dummy
# loads drive no net and are left out.
set file [open $report_file.annotation]
set annotation [read $file]
close $file
if {![regexp {Found (\d+) unannotated} $annotation]} {
  puts "FLAT FAIL: no annotation report in $report_file.annotation"
  exit 1
}
set missing 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr missing
  }
}
if {$missing} {
  puts "FLAT FAIL: $missing drivers of loaded nets have no parasitics, see $report_file.annotation"
  exit 1
}
set failed 0
dict for {check slack} $worst {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  if {$slack < 0} {
    puts "FLAT FAIL: worst $name slack [format %.1f $slack] ps at $corner"
    set failed 1
  } else {
    puts "FLAT PASS: worst $name slack [format %.1f $slack] ps at $corner"
  }
}
exit $failed

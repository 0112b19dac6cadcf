source flow/lib/setup.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_libraries
read_verilog $build/1_2_yosys.v
link_design sic_hub
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# The swap comes first because the scan flops are larger and the outline is
# sized from the cells as they will be placed.
scan_swap_flops

# OUTLINE
# The outline is fixed at RTL freeze. The hub keeps the planned height of
# 245 um, so that the top keeps routing bands above and below it. The width
# came from the first full pass (run route2): 7,972 um2 of cells after the
# scan swap and 5,618 um2 of SRAMs at 46% utilization need 29,544 um2 of
# core, 123.2 um wide. The cells are still counted for the report.
set cell_count 0
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set margin_x 1.08
set margin_y 2.16
set core_width 123.228
set core_height 239.76
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAMS
# The priors pair stands at the north end and the warm-start pair at the south
# end. Each pair is placed back to back on the centre line with its pins facing
# the logic strips along the west and east pin edges, so both edges stay free
# for pins and the soft-map datapath keeps the middle band.
set srams [sram_instances]
set priors [sram_matching {prior}]
set warm_start [sram_matching {estimate}]
if {[llength $priors] != 2 || [llength $warm_start] != 2} {
  error "expected two priors SRAMs and two warm-start SRAMs"
}

set sram_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set centre [expr {$margin_x + $core_width / 2.0}]
set west_x [snap [expr {$centre - $sram_width - 0.54}] $site_width]
set east_x [snap [expr {$west_x + $sram_width + 1.08}] $site_width]
set north_y [snap [expr {$margin_y + $core_height - $sram_height}] 2.16]
set south_y $margin_y

foreach {pair y} [list $priors $north_y $warm_start $south_y] {
  place_macro -macro_name [[lindex $pair 0] getName] -location [list $west_x $y] -orientation R0
  place_macro -macro_name [[lindex $pair 1] getName] -location [list $east_x $y] -orientation MY
}
foreach sram $srams {
  $sram setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# PINS
# Each exchange group lies straight across the channel from its cluster's own
# window, on M4 every second track as in the cluster, so the top's buses cross
# the channels without jogs. Squeezed into 26 um on two layers at mid-height,
# they came from 66 um windows and ran along the channels (357 vertical
# overflows in the west channel, run route10). The starts are in hub
# coordinates, with the hub at y 65.86 um in the top: u_cluster1 (MX) and
# u_cluster3 (R180) bring their up and dn pins at 48.39 and 63.27 um in
# descending order, and u_cluster2 (MY) its dn and up pins at 148.42 and
# 181.93 um. u_cluster0 (MX) stands north-west beyond the keep-out, with its
# window above the hub's north end, so its groups fill the top of the west
# edge on M4 and M6.
set middle [expr {$die_height / 2.0}]
set layers {M4 M6}

place_pin_group {up1_*} west 48.39 M4 descending
place_pin_group {dn1_*} west 63.27 M4 descending
place_pin_group {up3_*} east 48.39 M4 descending
place_pin_group {dn3_*} east 63.27 M4 descending
place_pin_group {dn2_*} east 148.42 M4
place_pin_group {up2_*} east 181.93 M4

set y [place_pin_group {up0_*} west 213.0 $layers descending]
set y [place_pin_group {dn0_*} west [expr {$y + 0.5}] $layers descending]
if {$y > $die_height - $margin_y} {
  error [format "u_cluster0's window ends at %.2f um, beyond the core edge" $y]
}

# The priors face the channel between the east clusters, and the controls
# the sequencer beside the keep-out.
place_pin_group {prior_*} east 116.0 $layers
place_pin_group clk west [expr {$middle - 0.5}] M4
place_pin_group {cmd_* rst_n cfg_* stat_* scan_*} west 150.0 $layers

# The egress tap leaves on the south edge toward the egress below the hub:
# on M5 under the south SRAM pair, where M5 is almost free, and on M3 and M5
# east of it.
set pair_x1 [expr {$west_x + 1.0}]
set pair_x2 [expr {$east_x + $sram_width - 1.0}]
set strip_x1 [expr {$east_x + $sram_width + $sram_halo + 1.0}]
set strip_x2 [expr {$margin_x + $core_width - 1.0}]
place_pin_row {eg_*} [list [list M5 $pair_x1 $pair_x2] [list M3 $strip_x1 $strip_x2] [list M5 $strip_x1 $strip_x2]]

# REPORT
write_db $build/2_floorplan.odb
stage_report 2_floorplan [list \
  {puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]} \
  {puts "cells $cell_count, [format %.1f $cell_area] um2, SRAMs [format %.1f $sram_area] um2"} \
  {foreach sram [sram_instances] { puts "[$sram getName] [$sram getOrient] [$sram getLocation]" }} \
  report_design_area]

source flow/sic_top/setup.tcl

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(CLUSTER_LEF)
read_lef $::env(HUB_LEF)

read_verilog $build/1_2_yosys.v
link_design sic_top
read_sdc constraints/sic_top.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# OUTLINE
# The die is 1.4 times as wide as it is high. Rows start one tap-friendly margin inside it.
set die_height [setting DIE_HEIGHT]
set die_width [expr {[setting DIE_ASPECT] * $die_height}]
set margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# KEEP-OUT
# A square of W/6 centred 0.40 W from the west edge and 0.35 H from the north edge, grown by a
# 2 um halo. At 406 x 290 um that blocks x 126.6 to 198.2 and y 152.7 to 224.3.
set keepout_side [expr {$die_width / 6.0}]
set keepout_x [expr {0.40 * $die_width}]
set keepout_y [expr {$die_height - 0.35 * $die_height}]
set keepout_halo 2.0
set reach [expr {$keepout_side / 2.0 + $keepout_halo}]
set keepout [list [expr {$keepout_x - $reach}] [expr {$keepout_y - $reach}] \
                  [expr {$keepout_x + $reach}] [expr {$keepout_y + $reach}]]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx1 ky1 kx2 ky2

odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $kx1 $ky1 $kx2 $ky2
}

# PARTITIONS
set cluster_master [[$block findInst u_cluster0] getMaster]
set hub_master [[$block findInst u_hub] getMaster]
set cluster_width [expr {[$cluster_master getWidth] / double($dbu)}]
set cluster_height [expr {[$cluster_master getHeight] / double($dbu)}]
set hub_width [expr {[$hub_master getWidth] / double($dbu)}]
set hub_height [expr {[$hub_master getHeight] / double($dbu)}]
set channel [setting CHANNEL_WIDTH]
set east_strip [setting EAST_STRIP_WIDTH]

# Columns from the east edge: the egress strip, the east clusters, a channel, the hub, a channel
# and the SW cluster. At 406 um with 99 and 69 um partitions the hub starts at x 210, which
# leaves 11.7 um of routing between it and the keep-out halo.
set east_x [snap [expr {$die_width - $east_strip - $cluster_width}] $site_width]
set hub_x [snap [expr {$east_x - $channel - $hub_width}] $site_width]
set southwest_x [snap [expr {$hub_x - $channel - $cluster_width}] $site_width]

# The cluster pairs straddle mid-height one channel apart, so every pin window faces the middle
# of the hub. The hub is centred and stops about 20 um short of the north and south edges.
set north_y [snap [expr {($die_height + $channel) / 2.0}] $row_height]
set south_y [snap [expr {($die_height - $channel) / 2.0 - $cluster_height}] $row_height]
set hub_y [snap [expr {($die_height - $hub_height) / 2.0}] $row_height]
# place_macro may shift a partition by a few nm onto the track grid, so the NW cluster keeps one
# row below the core edge to stay inside it.
set northwest_y [snap [expr {$die_height - $margin - $cluster_height - $row_height}] $row_height]

if {$hub_x < [lindex $keepout 2]} {
  error "the hub at x $hub_x um overlaps the keep-out, which ends at x [lindex $keepout 2] um"
}
if {[lindex $keepout 1] - ($south_y + $cluster_height) < $channel} {
  error "u_cluster1 ends less than one channel below the keep-out"
}
if {$margin + $cluster_width > [lindex $keepout 0]} {
  error "u_cluster0 reaches into the keep-out"
}
if {$hub_y < 20 - $row_height} {
  error "the routing bands beside the hub are [format %.1f $hub_y] um, under 20 um"
}

place_macro -macro_name u_cluster0 -location [list $margin $northwest_y] -orientation R0
place_macro -macro_name u_cluster1 -location [list $southwest_x $south_y] -orientation MX
place_macro -macro_name u_cluster2 -location [list $east_x $north_y] -orientation MY
place_macro -macro_name u_cluster3 -location [list $east_x $south_y] -orientation R180
place_macro -macro_name u_hub -location [list $hub_x $hub_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x1 y1 x2 y2
    puts [format "%-12s %-5s %7.2f %7.2f %7.2f %7.2f" [$inst getName] [$inst getOrient] $x1 $y1 $x2 $y2]
  }
}

# PINS
# Ingress pins stay in the SW pocket beside the ingress demux, and the APB pins sit above the
# keep-out near the register file. clk enters above the hub.
set pocket_top [expr {$south_y + $cluster_height}]
set hub_middle [expr {$hub_x + $hub_width / 2.0}]
set_io_pin_constraint -region left:[expr {$margin + 2}]-$pocket_top -pin_names {in_valid in_ready in_data*}
set_io_pin_constraint -region right:[expr {$die_height / 2.0}]-[expr {$die_height - 5}] \
  -pin_names {prior_valid prior_ready prior_data*}
set_io_pin_constraint -region right:5-[expr {$die_height / 2.0}] -pin_names {llr_valid llr_ready llr_data*}
set_io_pin_constraint -region top:[lindex $keepout 0]-[lindex $keepout 2] \
  -pin_names {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}
set_io_pin_constraint -region top:[expr {$hub_middle - 5}]-[expr {$hub_middle + 5}] -pin_names {clk rst_n}
set_io_pin_constraint -region top:[expr {$margin + 5}]-[expr {[lindex $keepout 0] - 5}] \
  -pin_names {scan_en scan_in* scan_out*}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

# ROWS AND TAPS
# cut_rows clears rows only around instances, so the rows are split at the keep-out by hand.
# Otherwise the M1 and M2 followpins of the grid would run through it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky1 || [$box yMin] >= $ky2} continue
  set site [$row getSite]
  set pitch [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set orient [$row getOrient]
  set name [$row getName]
  set west_sites [expr {($kx1 - $row_x) / $pitch}]
  set east_x [expr {$row_x + (($kx2 - $row_x + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {([$box xMax] - $east_x) / $pitch}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
  odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $pitch
}

# The partitions get their rows cut with a 2 um halo.
cut_rows -halo_width_x 2 -halo_width_y 2
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $build/2_floorplan.odb

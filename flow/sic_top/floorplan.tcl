source flow/sic_top/setup.tcl
source flow/lib/scan.tcl

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(CLUSTER_LEF)
read_lef $::env(HUB_LEF)

read_verilog $build/1_2_yosys.v
link_design sic_top
read_sdc constraints/sic_top.sdc

# SCAN FLOPS
# The chains are stitched after global placement, so only the masters change here.
scan_swap_flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# PARTITION SIZES
set cluster_master [[$block findInst u_cluster0] getMaster]
set hub_master [[$block findInst u_hub] getMaster]
set cluster_width [expr {[$cluster_master getWidth] / double($dbu)}]
set cluster_height [expr {[$cluster_master getHeight] / double($dbu)}]
set hub_width [expr {[$hub_master getWidth] / double($dbu)}]
set hub_height [expr {[$hub_master getHeight] / double($dbu)}]
puts [format "partitions: cluster %.3f x %.3f um, hub %.3f x %.3f um" \
  $cluster_width $cluster_height $hub_width $hub_height]

set aspect [setting DIE_ASPECT]
set channel [setting CHANNEL_WIDTH]
set east_strip [setting EAST_STRIP_WIDTH]
set keepout_halo [setting KEEPOUT_HALO]
set keepout_gap [setting KEEPOUT_GAP]
set hub_band [setting HUB_BAND]
set margin [expr {4 * $row_height}]

# OUTLINE
# The die width W is the largest of five terms, with H = W / 1.4 and the keep-out a square of
# W/6 centred at 0.40 W and 0.65 H from the south edge, grown by its halo.
#   east row:   0.40 W + W/12 + halo + channel + hub + channel + cluster + strip = W
#   NW cluster: margin + cluster + channel + halo = 0.40 W - W/12
#   SW cluster: its top at H/2 - channel/2 lies at least the gap below the keep-out,
#               H/2 - channel/2 + gap = 0.65 H - W/12 - halo
#   clusters:   two clusters and a channel in H, inside the margins
#   hub:        the hub in H with a routing band above and below it
# H is then rounded up to whole groups of four rows.
set width_terms [dict create \
  east_row [expr {($keepout_halo + 2 * $channel + $hub_width + $cluster_width + $east_strip) / (1 - 0.40 - 1 / 12.0)}] \
  northwest_cluster [expr {($margin + $cluster_width + $channel + $keepout_halo) / (0.40 - 1 / 12.0)}] \
  southwest_gap [expr {($keepout_gap + $keepout_halo - $channel / 2.0) / (0.15 / $aspect - 1 / 12.0)}] \
  cluster_pair [expr {$aspect * (2 * $cluster_height + $channel + 2 * $margin)}] \
  hub_bands [expr {$aspect * ($hub_height + 2 * $hub_band)}]]
set binding [lindex [lsort -real -decreasing -stride 2 -index 1 $width_terms] 0]
dict for {term value} $width_terms {
  puts [format "die width term %-18s %7.2f um" $term $value]
}
set rows_group [expr {4 * $row_height}]
set die_height [expr {ceil([dict get $width_terms $binding] / $aspect / $rows_group) * $rows_group}]
set die_width [expr {$aspect * $die_height}]
puts [format "die %.3f x %.3f um, set by the %s term" $die_width $die_height $binding]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# KEEP-OUT
set reach [expr {$die_width / 12.0 + $keepout_halo}]
set keepout_x [expr {0.40 * $die_width}]
set keepout_y [expr {0.65 * $die_height}]
set keepout [list [expr {$keepout_x - $reach}] [expr {$keepout_y - $reach}] \
                  [expr {$keepout_x + $reach}] [expr {$keepout_y + $reach}]]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx1 ky1 kx2 ky2
puts [format "keep-out with halo x %.2f to %.2f um, y %.2f to %.2f um" \
  [lindex $keepout 0] [lindex $keepout 2] [lindex $keepout 1] [lindex $keepout 3]]

odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $kx1 $ky1 $kx2 $ky2
}

# PARTITIONS
# Columns from the keep-out eastwards: a channel, the hub, a channel and the east clusters. The
# rounding of the die goes to the egress strip, so the channel beside the keep-out stays at 12 um.
set hub_x [expr {floor(([lindex $keepout 2] + $channel) / $site_width + 1e-6) * $site_width}]
set east_x [snap [expr {$hub_x + $hub_width + $channel}] $site_width]
set southwest_x [snap [expr {$hub_x - $channel - $cluster_width}] $site_width]

# The south and east clusters straddle mid-height one channel apart, each with its window
# facing its own group on the hub's edges.
set north_y [snap [expr {($die_height + $channel) / 2.0}] $row_height]
set south_y [snap [expr {($die_height - $channel) / 2.0 - $cluster_height}] $row_height]
set hub_y [snap [expr {($die_height - $hub_height) / 2.0}] $row_height]
# place_macro may shift a partition by a few nm onto the track grid, so the NW cluster keeps one
# row below the core edge to stay inside it.
set northwest_y [snap [expr {$die_height - $margin - $cluster_height - $row_height}] $row_height]

set strip [expr {$die_width - $east_x - $cluster_width}]
if {$strip < $east_strip - $site_width} {
  error [format "the egress strip is %.2f um, under %.0f um" $strip $east_strip]
}
if {[lindex $keepout 1] - ($south_y + $cluster_height) < $keepout_gap} {
  error "u_cluster1 ends less than $keepout_gap um below the keep-out"
}
if {$margin + $cluster_width + $channel > [lindex $keepout 0]} {
  error "u_cluster0 and its channel reach into the keep-out"
}
if {$margin + $cluster_width > $southwest_x && $northwest_y < $south_y + $cluster_height} {
  error "u_cluster0 overlaps u_cluster1"
}
if {$hub_y < $hub_band - $row_height} {
  error "the routing bands beside the hub are [format %.1f $hub_y] um, under $hub_band um"
}
puts [format "egress strip %.2f um, keep-out to hub %.2f um" $strip [expr {$hub_x - [lindex $keepout 2]}]]

# u_cluster0 is mirrored, so that its window stands at its north end and its bus
# runs east above the keep-out to the top of the hub's west edge. Upright, the
# bus ran through the 16 um gap below the keep-out and up the channel beside
# the hub (run route10).
place_macro -macro_name u_cluster0 -location [list $margin $northwest_y] -orientation MX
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
# keep-out near the register file. clk enters above the hub. The scan bits of the top's own
# chains and of u_cluster0 sit west of the APB pins.
set pocket_top [expr {$south_y + $cluster_height}]
set hub_middle [expr {$hub_x + $hub_width / 2.0}]
set_io_pin_constraint -region left:[expr {$margin + 2}]-$pocket_top -pin_names {in_valid in_ready in_data*}
set_io_pin_constraint -region right:[expr {$die_height / 2.0}]-[expr {$die_height - 5}] \
  -pin_names {prior_valid prior_ready prior_data*}
set_io_pin_constraint -region right:5-[expr {$hub_y - 2}] -pin_names {llr_valid llr_ready llr_data*}
set_io_pin_constraint -region top:[lindex $keepout 0]-[lindex $keepout 2] \
  -pin_names {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}
set_io_pin_constraint -region top:[expr {$hub_middle - 5}]-[expr {$hub_middle + 5}] -pin_names {clk rst_n}

# The scan bits that run straight to a partition's chains sit on the die edge nearest that
# partition's scan pins. From the NW corner the bits of u_cluster3 had 282 ps of wire
# (run route6, placement trial).
proc scan_bits {bits} {
  set names {}
  foreach bit $bits {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $names
}
proc x_span {name} {
  global block dbu
  set box [[$block findInst $name] getBBox]
  return "[expr {[$box xMin] / double($dbu) + 5}]-[expr {[$box xMax] / double($dbu) - 5}]"
}
set_io_pin_constraint -region top:[expr {$margin + 5}]-[expr {[lindex $keepout 0] - 5}] \
  -pin_names [concat scan_en [scan_bits {0 1 2 3 8 9 10 11}]]
set_io_pin_constraint -region top:[expr {$hub_x + 5}]-[expr {$hub_middle - 10}] -pin_names [scan_bits {4 5 6 7}]
set_io_pin_constraint -region bottom:[x_span u_cluster1] -pin_names [scan_bits {12 13 14 15}]
set_io_pin_constraint -region top:[x_span u_cluster2] -pin_names [scan_bits {16 17 18 19}]
set_io_pin_constraint -region bottom:[x_span u_cluster3] -pin_names [scan_bits {20 21 22 23}]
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
  set row_east_x [expr {$row_x + (($kx2 - $row_x + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {([$box xMax] - $row_east_x) / $pitch}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
  odb::dbRow_create $block ${name}_east $site $row_east_x $row_y $orient HORIZONTAL $east_sites $pitch
}

# The partitions get their rows cut with a 2 um halo.
cut_rows -halo_width_x 2 -halo_width_y 2
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $build/2_floorplan.odb

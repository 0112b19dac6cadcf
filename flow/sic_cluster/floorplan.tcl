source flow/lib/setup.tcl
source flow/lib/pins.tcl

read_libraries
read_verilog $build/1_2_yosys.v
link_design sic_cluster
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The planned cluster is 99 um wide and 130 um high. We keep that shape and
# size the core for 54% utilization from the synthesized cells and the SRAMs.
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
set utilization 0.54
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set core_width [snap [expr {sqrt($core_area * 99.0 / 130.0)}] $site_width]
set core_height [snap [expr {$core_area / $core_width}] 2.16]

# Margins are whole rows and sites, and keep the M4 track grid on the SRAM pins.
set margin_x 1.08
set margin_y 2.16
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAMS
# All three stand against the north edge. The Gram banks face each other over
# a channel that holds the read capture registers, and the lanes sit below
# them. The matched-filter SRAM stands back to back with Gram bank 1 and faces
# the east column, where the estimate registers and the pin window are.
set gram_banks [sram_matching {gram}]
set matched_filter [sram_matching {u_mf/}]
if {[llength $gram_banks] != 2 || [llength $matched_filter] != 1} {
  error "expected two Gram SRAMs and one matched-filter SRAM"
}
lassign $gram_banks gram0 gram1
set srams [sram_instances]

set sram_width [expr {double([[$gram0 getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$gram0 getMaster] getHeight]) / $dbu}]
set channel 16.2
set sram_y [snap [expr {$margin_y + $core_height - $sram_height}] 2.16]
set gram0_x $margin_x
set gram1_x [snap [expr {$gram0_x + $sram_width + $channel}] $site_width]
set filter_x [snap [expr {$gram1_x + $sram_width + 1.08}] $site_width]

place_macro -macro_name [$gram0 getName] -location [list $gram0_x $sram_y] -orientation MY
place_macro -macro_name [$gram1 getName] -location [list $gram1_x $sram_y] -orientation R0
place_macro -macro_name [$matched_filter getName] -location [list $filter_x $sram_y] -orientation MY
foreach sram $srams {
  $sram setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# PINS
# One window on the east edge, from the south end up, ordered by interface.
set y [expr {$margin_y + 2.0}]
foreach group {{cmd_* rst_n} wr_* dn_* clk up_* cfg_* scan_*} {
  set y [expr {[place_pin_group $group east $y M4] + 0.5}]
}

# REPORT
write_db $build/2_floorplan.odb
stage_report 2_floorplan [list \
  {puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]} \
  {puts "cells $cell_count, [format %.1f $cell_area] um2, SRAMs [format %.1f $sram_area] um2"} \
  {puts "pin window [format %.2f [expr {$margin_y + 2.0}]] to [format %.2f $y] um on the east edge"} \
  {foreach sram [sram_instances] { puts "[$sram getName] [$sram getOrient] [$sram getLocation]" }} \
  report_design_area]

source flow/sic_top/setup.tcl

read_db $build/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# TOP MESH
# Rails on M1 and M2, then M7, M8 and M9. M8 and M9 carry power only and may cross the keep-out.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.864 -pitch 10.8 -offset 2.0
# The bumps feed the clusters through M9 and M8, so these straps are as wide as the deck allows
# (2 um) and one spacing of 1 um apart. At 1.6 um on a 12.5 um pitch the bump-fed drop was 3.44%
# at u_cluster3 with the partitions' power alone, and 1.99% at this pitch (run route7, IR trial).
add_pdn_stripe -grid top -layer M8 -width 1.9 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.9 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
# The stack from the rails to M7 passes V6, where pdngen's default cuts stand
# 34 nm apart against the deck's 45 nm (V6.S.1-2-3: 49,342 markers in run
# route9c).
# Each stack is two cuts wide. Seven cuts, the width of the M7 strap, left a 0.5 um pad across
# the vertical M3 and M5 tracks at every rail under each strap, and the router ended with 4
# markers on M3 against such pads, one a short (run release1). Rerouting the three nets with the
# rest in place gave the same 4.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
# The default via arrays break the V8 spacing rule between these wide straps.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# CLUSTERS
# A cluster brings its supply on M5, so M6 straps over it join those pins to the M7 mesh. At a
# 10.8 um pitch every cluster dropped 19 to 21 mV wherever it lies, against 5 mV at the hub
# (run route5), so the drop is in this join, and the straps run at the pins' own pitch.
# The IR check feeds a cluster's current into its M5 pins at mid-height (89.64 um). With the
# pair 0.864 um apart the VDD strap met that point and the VSS strap stood 0.97 um below it, and
# VSS dropped 2.879% against VDD's 2.076% (run release1). The pair now straddles the point, one
# M6 grid step (0.032 um) and more from it on each side, at three grid steps apart.
define_pdn_grid -macro -name cluster -cells sic_cluster -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid cluster -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.928
add_pdn_connect -grid cluster -layers {M5 M6}
# pdngen places V6 cuts 34 nm apart where the deck asks for 45 nm.
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078

# HUB
# The hub brings its supply on M6, which the M7 straps of the mesh meet directly.
define_pdn_grid -macro -name hub -cells sic_hub -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid hub -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/3_pdn.odb

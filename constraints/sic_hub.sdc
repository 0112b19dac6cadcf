set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
set period [dict get {func 1017 shift 10000} $mode]

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODE
# Scan enable is held at 0 in func and at 1 in shift, so that each mode times
# only its own paths through the scan multiplexers.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM model exists only at the typical corner, so its arcs carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT ELECTRICALS
# The partition's timing views are written without the driving cell, which
# write_timing_model would otherwise add to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
# Output loads are the top's routed nets with some room: up to 2.9 fF on the estimate buses, 11.0 fF
# on the egress tap (four egress slices a bit) and 4.5 fF on prior_ready (run release1, SS).
set_load 3 [all_outputs]
set_load 12 [get_ports eg_*]
set_load 6 [get_ports prior_ready]
# The slew at an output pin is the top's slew at its loads: the egress tap's loads stand within a
# few um of the pins and read 321.8 to 324.6 ps at SS against the library's 320 ps (run release1).
# The pins are held to 300 ps, which leaves the top's wire 20 ps.
set_max_transition 300 [all_outputs]

# PORT BUDGETS
# Every port faces a top register in the channel, so each side starts with half
# the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round($period / 2.0 - 0.5)}]

# reset pipe and slot commands
set_input_delay {*}$outside -max $budget [get_ports {rst_n cmd_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cmd_*}]

# LLR words from the clusters
set_input_delay {*}$outside -max $budget [get_ports up*_*]
set_input_delay {*}$outside -min 0 [get_ports up*_*]

# estimate words to the clusters
set_output_delay {*}$outside -max $budget [get_ports dn*_*]
set_output_delay {*}$outside -min 0 [get_ports dn*_*]

# priors load
set_input_delay {*}$outside -max $budget [get_ports {prior_valid prior_data*}]
set_input_delay {*}$outside -min 0 [get_ports {prior_valid prior_data*}]
set_output_delay {*}$outside -max $budget [get_ports prior_ready]
set_output_delay {*}$outside -min 0 [get_ports prior_ready]

# egress tap and load status
set_output_delay {*}$outside -max $budget [get_ports {eg_* stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {eg_* stat_*}]

# configuration banks
set_input_delay {*}$outside -max $budget [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]

# scan chains
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

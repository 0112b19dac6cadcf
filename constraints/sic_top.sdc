# MODE
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift}} {
  error "sic_top.sdc: SDC_MODE must be func or shift, not $sdc_mode"
}

# CLOCKS
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1017
}
set pclk_period 10000
set crossing_bound [expr {min($clk_period, $pclk_period)}]

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
if {$sdc_mode eq "shift"} {
  # Shift mode holds every scan flop on its scan input.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional mode never shifts, so the scan multiplexers pass only functional data.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The block's timing views are written without the driving cell, which
# write_timing_model would otherwise add to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]
set_load 3 [get_ports {in_ready}]
set_load 6 [get_ports {prior_ready llr_valid llr_data*}]
set_load 5 [get_ports {prdata* pready pslverr}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

proc port_budget {clock delay inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# clk interfaces
port_budget clk 410 [get_ports {in_valid in_data*}] [get_ports in_ready]
port_budget clk 510 [get_ports {prior_valid prior_data* llr_ready}] [get_ports {prior_ready llr_valid llr_data*}]
port_budget clk 0 [get_ports rst_n] {}

# pclk interfaces
port_budget pclk 4500 [get_ports {psel penable pwrite paddr* pwdata*}] [get_ports {prdata* pready pslverr}]
port_budget pclk 0 [get_ports presetn] {}

# scan: bit 3 is the top's pclk chain, every other bit is on clk
set scan_clk_bits {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23}
set scan_clk_in [get_ports [lmap bit $scan_clk_bits {string cat scan_in\[$bit\]}]]
set scan_clk_out [get_ports [lmap bit $scan_clk_bits {string cat scan_out\[$bit\]}]]
if {$sdc_mode eq "shift"} {
  port_budget clk 4500 $scan_clk_in $scan_clk_out
  port_budget pclk 4500 [get_ports {scan_in[3]}] [get_ports {scan_out[3]}]
} else {
  # Functional mode never shifts, so the tester neither drives nor reads the scan ports. The
  # top's own chains (bits 0 to 3) end on registers spread over the die, far from their pins, so
  # their ports keep a tenth of a period outside. Bits 4 to 23 run straight to partition scan pins
  # and keep half a period each way, like every other partition port.
  set top_bits {0 1 2}
  set feed_bits [lrange $scan_clk_bits 3 end]
  port_budget clk 100 [get_ports [lmap bit $top_bits {string cat scan_in\[$bit\]}]] \
    [get_ports [lmap bit $top_bits {string cat scan_out\[$bit\]}]]
  port_budget clk [expr {round($clk_period / 2.0 - 0.5)}] [get_ports [lmap bit $feed_bits {string cat scan_in\[$bit\]}]] \
    [get_ports [lmap bit $feed_bits {string cat scan_out\[$bit\]}]]
  port_budget pclk 1000 [get_ports {scan_in[3]}] [get_ports {scan_out[3]}]
}

# ASYNCHRONOUS INPUTS
# rst_n and presetn only reach their reset synchronizers, which assert asynchronously and release
# on their own clock. Bound the wire to one period of the faster clock and drop the hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n presetn}]
# Hold has no meaning for an asynchronous assertion.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The configuration snapshot (pclk to clk) and the status snapshot (clk to pclk) are held by the
# toggle handshake until the far side has synchronized the request or the acknowledge. Bound each
# crossing to one period of the faster clock so that the data settles before the toggle can arrive.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
# The far side samples the snapshot only after two synchronizer stages, so hold is not needed.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

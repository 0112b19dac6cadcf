# STRAY CONGESTION REPORTS
# The incremental global route ignores the report name that it is given and
# writes its congestion report under the name left from the session's first
# full global route, which by then points at freed memory: run route15 found
# a file named by the byte 0x04 in the project's root, holding the report of
# the second ECO pass. (Naming the report at -end_incremental, commit
# 4b38692, did not help.) Such a file, named by control bytes, is moved to
# the report that was asked for.
proc adopt_stray_report {report} {
  foreach file [glob -nocomplain -types f -directory [pwd] *] {
    if {[regexp {[\x00-\x1f\x7f]} [file tail $file]]} {
      file rename -force $file $report
      puts "ECO: stray congestion report moved to $report"
    }
  }
}

# DETAILED ROUTE OF AN ECO, WITH PINS THAT LOSE THEIR ACCESS POINT
# A trial of the ECO stage's second pass on run route14's database stopped in
# the router's first round with DRT-1231: the SI pin of an egress register,
# on a net that the pass had not changed, had no access point once repair
# buffers stood in the rows beside it. The router names the pin only in its
# log, so its messages are copied into a string as well. On DRT-1231 every
# net of that pin's cell loses its wires and gets new guides, and the router
# runs again, at most three times; any other error, or a fourth failure,
# stops the stage.
proc eco_detailed_route {drc_report congestion_report rounds} {
  set block [ord::get_db_block]
  set attempts 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter [expr {$rounds - 1}] -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return $attempts
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
      error "detailed route failed: $message"
    }
    incr attempts
    if {$attempts > 3} {
      error "detailed route failed a fourth time on a pin without access point ($pin_name)"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "detailed route: no pin $pin_name in the database"
    }
    global_route -start_incremental
    set unrouted 0
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
      }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
    adopt_stray_report $congestion_report
    puts "ECO: $pin_name had no access point; $unrouted nets of its cell unrouted, routing again (attempt [expr {$attempts + 1}])"
  }
}

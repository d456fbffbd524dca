# REPAIR ON THE FINAL GUIDES
# Hold buffers and antenna diodes are routed incrementally after the step's
# own repair, and in the bank stack's channels that rerouting detoured some
# read-mux nets to three times their length (1,869 um for 614 um). Nothing
# repaired them, so their slew and load are repaired here on the guides as
# they now stand. Setup repair is not run again, because a second
# repair_timing in this step crashed the router session (signal 11).
proc grt_design_violators {label} {
  set report $::env(REPORTS_DIR)/grt_violators_$label.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set violators 0
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[string match "*VIOLATED*" $line]} { incr violators }
  }
  close $stream
  puts "Final guides, $label: $violators slew, capacitance and fanout violators"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  return $violators
}

# Clock nets keep their tree. The diodes that antenna repair adds count as
# loads here, and buffering a leaf for them would skew its registers.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    lappend clock_nets $net
  }
}

# The incremental route of one round's buffers detours other nets again, so
# rounds repeat while they still lower the count. In one release run a single
# round and a second antenna repair left new detours and took setup from
# -1.665 to -4.378 ns, and one more round brought it to -0.278 ns. Antenna
# repair is left to the detailed route step.
estimate_parasitics -global_routing
set violators [grt_design_violators round0]
for {set round 1} {$round <= 3} {incr round} {
  foreach net $clock_nets {
    $net setDoNotTouch 1
  }
  repair_design_helper
  foreach net $clock_nets {
    $net setDoNotTouch 0
  }

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final_repair_$round.rpt

  estimate_parasitics -global_routing
  set last $violators
  set violators [grt_design_violators round$round]
  if {$violators >= $last} {
    break
  }
}
write_guides $::env(RESULTS_DIR)/route.guide

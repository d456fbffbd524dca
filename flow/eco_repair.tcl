# EXTRACTION
# extract_parasitics rewrites the routed wires and drops the router's patches,
# so it runs in a session of its own on a copy of the database. Sign-off times
# the slow corner with 12% more wire capacitance and the fast corner with 12%
# less, and the copy writes one SPEF for each of them. adjust_rc scales the
# extracted values, not the last adjusted ones.
proc eco_read_parasitics {round} {
  set stem $::env(OBJECTS_DIR)/5_2_eco_$round
  write_db $stem.odb

  set tech_lef [open $::env(TECH_LEF)]
  set tech_text [read $tech_lef]
  close $tech_lef
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {[$layer getType] ne "CUT"} continue
    if {![regexp "(?n)^LAYER $name\\s*\$(.*?)^END $name" $tech_text -> body]} continue
    if {[regexp {(?n)^\s*RESISTANCE\s+([0-9.]+)\s*;} $body -> ohms]} {
      lappend cuts $name $ohms
    }
  }

  set script [open $stem.tcl w]
  puts $script [list read_db $stem.odb]
  puts $script [list foreach {layer ohms} $cuts {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}]
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules]
  puts $script "adjust_rc -cc_factor 1.12 -gndc_factor 1.12"
  puts $script [list write_spef $stem.slow.spef]
  puts $script "adjust_rc -cc_factor 0.88 -gndc_factor 0.88"
  puts $script [list write_spef $stem.fast.spef]
  close $script

  exec [info nameofexecutable] -no_splash -threads $::env(NUM_CORES) -exit $stem.tcl \
    > $::env(LOG_DIR)/5_2_eco_extract_$round.log 2>@1
  read_spef -corner slow $stem.slow.spef
  read_spef -corner fast $stem.fast.spef
  file delete $stem.odb
}

# PIN SIGNATURES
proc eco_net_pins {net} {
  lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      [$inst getLocation] [$inst getOrient]
  }
}

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set max_fanout 8
set hold_margin 0.05
# One round with its antenna passes takes about an hour here, so a second
# round is left to the caller.
set rounds 1
if {[info exists ::env(ECO_REPAIR_ROUNDS)]} {
  set rounds $::env(ECO_REPAIR_ROUNDS)
}
set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1]

for {set round 1} {1} {incr round} {
  set start [clock seconds]
  eco_read_parasitics $round
  puts "ECO round $round: parasitics read in [expr {[clock seconds] - $start}] s"

  # MISSES
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  set setup_wns [sta::worst_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  puts "ECO round $round: $slew_misses slew and $cap_misses capacitance misses"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  if {$round > $rounds} break
  if {$round > 1 && $slew_misses == 0 && $cap_misses == 0 && $setup_wns >= 0 && $hold_wns >= 0} break

  # SNAPSHOT
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [eco_net_pins $net]
  }

  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # CLOCK FANOUT
  # repair_design leaves clock nets alone, and a few tree leaves that wire
  # repair split after the tree drive up to 59 sinks against the kit's limit
  # of 8. Each such leaf gets one more level, a buffer of its own master for
  # every 8 sinks taken in order of x, placed at their centroid. Antenna diodes
  # stay on the leaf. insert_buffer crashes without -buffer_name and -net_name,
  # and the two must differ, or the SPEF reader takes a net's nodes for pins of
  # the buffer of the same name.
  set start [clock seconds]
  set clock_buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend sinks [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
      }
    }
    if {$driver eq "" || [llength $sinks] <= $max_fanout} continue
    set sinks [lsort -integer -index 0 $sinks]
    set buffer_master [[$driver getMaster] getName]
    for {set first 0} {$first < [llength $sinks]} {incr first $max_fanout} {
      set group [lrange $sinks $first [expr {$first + $max_fanout - 1}]]
      set x 0
      set y 0
      set load_pins {}
      foreach sink $group {
        lassign $sink sink_x sink_y iterm
        incr x $sink_x
        incr y $sink_y
        lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set units [$block getDbUnitsPerMicron]
      set location [list [expr {double($x) / [llength $group] / $units}] \
                         [expr {double($y) / [llength $group] / $units}]]
      insert_buffer -buffer_cell $buffer_master -load_pins $load_pins -location $location \
        -buffer_name clock_fanout -net_name clock_fanout_net
      [$iterm getNet] setSigType CLOCK
      incr clock_buffers
    }
  }
  puts "ECO round $round: $clock_buffers clock buffers in [expr {[clock seconds] - $start}] s"

  # REPAIR
  # repair_design sees the extracted nets and has no wire on the nets that it
  # makes (EST-0027). Given the routed source instead, it stops on the global
  # routes of untouched nets (RSZ-0074), so the next round checks its work.
  set start [clock seconds]
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  puts "ECO round $round: repair_design took [expr {[clock seconds] - $start}] s"

  set start [clock seconds]
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  puts "ECO round $round: setup repair took [expr {[clock seconds] - $start}] s"

  set start [clock seconds]
  repair_timing -hold -hold_margin $hold_margin -verbose
  puts "ECO round $round: hold repair took [expr {[clock seconds] - $start}] s"
  global_connect

  # LEGALIZE
  # Only new and resized cells may move. The rest are locked around the
  # placer and set back to PLACED after it.
  set start [clock seconds]
  set locked {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "ECO round $round: $added cells added, $resized resized, legalized in [expr {[clock seconds] - $start}] s"

  # REROUTE
  set start [clock seconds]
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins $name] && [dict get $pins $name] eq [eco_net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  puts "ECO round $round: $rerouted nets to reroute, global route took [expr {[clock seconds] - $start}] s"

  set start [clock seconds]
  detailed_route {*}$route_args
  puts "ECO round $round: detailed route took [expr {[clock seconds] - $start}] s"

  # ANTENNAS
  set start [clock seconds]
  set antenna_round 0
  while {[check_antennas] && $antenna_round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_round
  }
  puts "ECO round $round: $antenna_round antenna rounds in [expr {[clock seconds] - $start}] s"
}

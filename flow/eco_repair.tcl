source $::env(FLOW_DIR)/eco_procs.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
set max_fanout 8
set hold_margin 0.03
set setup_margin 0.1
set rounds 1
if {[info exists ::env(ECO_REPAIR_ROUNDS)]} {
  set rounds $::env(ECO_REPAIR_ROUNDS)
}
set touch_up_rounds 1
if {[info exists ::env(ECO_TOUCH_UP_ROUNDS)]} {
  set touch_up_rounds $::env(ECO_TOUCH_UP_ROUNDS)
}
set long_wire_margin 0.1
set antenna_limit 3
if {[info exists ::env(ECO_ANTENNA_ROUNDS)]} {
  set antenna_limit $::env(ECO_ANTENNA_ROUNDS)
}
set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1]

for {set round 1} {1} {incr round} {
  set start [clock seconds]
  set stem [eco_extract $round]
  eco_annotate $stem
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
  lassign [eco_long_wire_misses 0] drivers loads
  set own_misses [expr {[dict size $drivers] + [dict size $loads]}]
  puts "ECO round $round: [dict size $drivers] drivers and [dict size $loads] loads miss a slew or capacitance limit, pads left out"
  if {$round > $rounds + $touch_up_rounds} break
  if {$round > 1 && $own_misses == 0 && $setup_wns >= 0 && $hold_wns >= 0} break

  # TOUCH-UP
  # Each reroute moves wires that the round before had judged. The rounds
  # after ECO_REPAIR_ROUNDS therefore repair only what the last one left, and
  # route again only the nets whose pins changed.
  set touch_up [expr {$round > $rounds}]

  # SNAPSHOT
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [eco_net_pins $net]
  }

  # DETOURS
  # The global router took some nets through the bank channels at up to three
  # times their bounding box, and the detailed router kept to those guides.
  # Such nets lose their wires ahead of the incremental global route, so that
  # their tracks are free, and are routed again from scratch.
  set start [clock seconds]
  set detoured [dict create]
  set detour_length 0
  foreach net [$block getNets] {
    if {$touch_up} break
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET}} continue
    if {[$net getWire] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set box_length [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    set guide_length [eco_guide_length $net]
    if {$guide_length > 100 * $units && $guide_length > 2 * $box_length} {
      dict set detoured [$net getName] 1
      incr detour_length $guide_length
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO round $round: [dict size $detoured] detoured nets with\
    [expr {$detour_length / $units}] um of guides in [expr {[clock seconds] - $start}] s"

  # CLOCK FANOUT
  # repair_design leaves clock nets alone, and a few tree leaves that wire
  # repair split after the tree drive up to 59 sinks against the kit's limit
  # of 8. Each such leaf gets one more level, a buffer of its own master for
  # every 8 sinks taken in order of x, placed at their centroid. Antenna diodes
  # stay on the leaf. insert_buffer crashes without -buffer_name and -net_name,
  # and the two names must differ, since the SPEF reader takes the nodes of a
  # net that bears an instance's name for pins of that instance.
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
      set location [list [expr {double($x) / [llength $group] / $units}] \
                         [expr {double($y) / [llength $group] / $units}]]
      insert_buffer -buffer_cell $buffer_master -load_pins $load_pins -location $location \
        -buffer_name clock_fanout -net_name clock_leaf
      [$iterm getNet] setSigType CLOCK
      incr clock_buffers
    }
  }
  puts "ECO round $round: $clock_buffers clock buffers in [expr {[clock seconds] - $start}] s"

  # Repair refuses to start while the estimator holds nets that changed since
  # its last full pass (EST-0104), so the SPEF is read again over fresh
  # estimates. Nets that were split or lost their wires keep an estimate.
  set start [clock seconds]
  eco_annotate $stem
  set estimated 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins $name] && [dict get $pins $name] eq [eco_net_pins $net]
        && [$net getWire] ne "NULL"} continue
    eco_estimate_net $net
    incr estimated
  }
  puts "ECO round $round: parasitics read again, $estimated nets estimated in [expr {[clock seconds] - $start}] s"
  puts "ECO round $round: before repair [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance misses"

  # FAILING PATHS
  # Every net on a failing setup path is routed again after repair, also where
  # repair left its pins alone, so that it is not kept on an old detour.
  set path_nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0] {
    if {$touch_up} break
    foreach pin [[$path_end path] pins] {
      set net [sta::sta_to_db_net [lindex [get_nets -of_objects $pin] 0]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set path_nets [$net getName] 1
      }
    }
  }

  # DIODE FANOUT
  # Antenna diodes count as loads for the fanout limit here, though sign-off
  # sets them aside, and on a second round repair split 25 such nets with
  # sg13g2_buf_1 cells that the next antenna repair loaded with diodes again,
  # 3.45 ns of slew on the worst. A net over the limit only by its diodes is
  # left alone by repair.
  set diode_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      } else {
        incr loads
      }
    }
    if {$diodes > 0 && $loads <= $max_fanout && $loads + $diodes > $max_fanout} {
      $net setDoNotTouch 1
      lappend diode_nets $net
    }
  }
  puts "ECO round $round: [llength $diode_nets] nets over the fanout limit by their diodes alone"

  # REPAIR
  set start [clock seconds]
  set long_wires [eco_long_wires $long_wire_margin]
  puts "ECO round $round: [llength $long_wires] long-wire buffers in [expr {[clock seconds] - $start}] s"
  puts "ECO round $round: after long-wire buffers [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance misses"

  set start [clock seconds]
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  puts "ECO round $round: repair_design took [expr {[clock seconds] - $start}] s"
  puts "ECO round $round: after repair [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance misses"

  # Setup repair to zero on the closure run of 02a85bc read +0.025 ns, and
  # after the reroute -0.13 ns on other endpoints, so it aims 0.1 ns higher.
  set start [clock seconds]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  puts "ECO round $round: setup repair took [expr {[clock seconds] - $start}] s"

  set start [clock seconds]
  repair_timing -hold -hold_margin $hold_margin -verbose
  puts "ECO round $round: hold repair took [expr {[clock seconds] - $start}] s"
  global_connect
  foreach net $diode_nets {
    $net setDoNotTouch 0
  }

  # LEGALIZE
  # Only new and resized cells may move.
  set start [clock seconds]
  set movable [dict create]
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
      dict set movable $name 1
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
      dict set movable $name 1
    }
  }
  eco_legalize $movable
  puts "ECO round $round: $added cells added, $resized resized, legalized in [expr {[clock seconds] - $start}] s"

  # NET NAMES
  # Any other net that repair named like an instance is renamed for the same
  # reason.
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
    }
  }

  # REROUTE
  set start [clock seconds]
  set reroute {}
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [eco_net_pins $net]} {
      incr changed
    } elseif {![dict exists $path_nets $name] && ![dict exists $detoured $name]} {
      continue
    }
    lappend reroute $net
  }
  eco_global_route $reroute congestion_eco_$round
  set reroute [llength $reroute]
  set detour_length 0
  foreach name [dict keys $detoured] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr detour_length [eco_guide_length $net]
    }
  }
  puts "ECO round $round: $reroute nets rerouted, $changed of them changed,\
    detoured nets now [expr {$detour_length / $units}] um of guides,\
    global route took [expr {[clock seconds] - $start}] s"

  set start [clock seconds]
  detailed_route {*}$route_args
  puts "ECO round $round: detailed route took [expr {[clock seconds] - $start}] s"
}

# ANTENNAS
# Each diode repair costs a full pass of the detailed router, so repair runs
# once, after the last round, and again only where the last left violations,
# up to ECO_ANTENNA_ROUNDS. On the closure run of b326074 three repairs after
# each round took 24 and 30 minutes in the first two rounds. Two plain
# repairs left three nets at ratios up to 279, so each repair aims 20% under
# the limit. The diodes load their nets after the last timing read, so the
# timing is read once more at the end.
set start [clock seconds]
set antenna_rounds 0
while {$antenna_rounds < $antenna_limit && [check_antennas]} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$route_args
  incr antenna_rounds
}
set antenna_report $::env(REPORTS_DIR)/eco_antennas.log
if {[check_antennas -report_file $antenna_report]} {
  eco_antenna_gates $antenna_report
  detailed_route {*}$route_args
}
puts "ECO antennas: $antenna_rounds diode repairs in [expr {[clock seconds] - $start}] s"

if {$antenna_rounds > 0} {
  set stem [eco_extract antennas]
  eco_annotate $stem
  puts "ECO antennas: timing with the diodes"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# TOUCH-UP ON THE REPAIRED DATABASE
# The repair reads slew and capacitance before its diode repairs, and its
# last detailed route follows the gate step, so a net can end over the
# antenna ratio or over a capacitance limit that no reading judged. Each
# pass mends the antennas by gate area, reads the extracted wires with the
# diodes, and gives a driver or load that misses a limit a buffer beside it,
# larger cells to a path that misses setup and an endpoint under the hold
# margin a delay cell, with the nets routed again. A third reading must find
# nothing. The database is written even when something is left, and the
# stage then fails.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ANTENNA_ODB)] 5_1_grt.sdc
if {![grt::have_routes]} {
  utl::error FLW 47 "$::env(ANTENNA_ODB) holds no global routes"
}
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_procs.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_route_touch_up_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_touch_up.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1]
set report $::env(REPORTS_DIR)/antenna_stage.log

for {set pass 1} {1} {incr pass} {
  # ANTENNAS
  set gate_passes 0
  while {$gate_passes < 2 && [check_antennas -report_file $report]} {
    eco_antenna_gates $report
    detailed_route {*}$route_args
    incr gate_passes
  }
  set over [check_antennas -report_file $report]

  # SLEW AND CAPACITANCE
  set stem [eco_extract touch_up_$pass]
  eco_annotate $stem
  lassign [eco_long_wire_misses 0] drivers loads
  set misses [expr {[dict size $drivers] + [dict size $loads]}]
  puts "Touch-up pass $pass: $gate_passes gate passes, $over nets over the antenna ratio,\
    $misses drivers and loads over a slew or capacitance limit"
  report_worst_slack -max
  report_worst_slack -min
  set setup_wns [sta::worst_slack_cmd max]

  # HOLD
  # repair_timing -hold backs out its buffer at a launching flop when the
  # flop's slew grows by over 20%, and the slew grows because the trial
  # estimates the flop's net again (0.118 pF against 0.075 pF extracted on
  # read_word[0] at slow). The net keeps that estimate, which makes the
  # endpoint read up to 0.13 ns better at the fast corner, so no buffer is
  # kept there. Each endpoint under the margin on the extracted reading gets a
  # delay cell at its own pin instead, where setup has room for the cell's
  # 1.0 ns at the slow corner.
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  set hold_wns [sta::worst_slack_cmd min]
  set hold_pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    set setup_slack [get_property $pin slack_max]
    if {[$pin is_top_level_port] || $setup_slack < 1.1} {
      puts "Touch-up pass $pass: hold at $name left, [format %.3f [sta::time_sta_ui [$path_end slack]]] ns\
        with [format %.3f $setup_slack] ns of setup slack"
      continue
    }
    lappend hold_pins $name
  }
  puts "Touch-up pass $pass: [llength $hold_pins] endpoints under the hold margin of $hold_margin ns"
  if {($misses == 0 && [llength $hold_pins] == 0 && $setup_wns >= 0) || $pass == 3} break

  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [eco_net_pins $net]
  }
  set movable [dict create]

  # SETUP
  # The diodes load some nets after the repair's last timing read. On the
  # closure run of 26feeab they took g_bank[0].address_q[8] to -0.07 ns, and
  # one sg13g2_buf_4 on that path sized up to buf_8 read +0.01 ns after the
  # reroute. Only sizing is allowed here, so that no net is split and the
  # resized cells' nets are routed again with the others. The margin is the
  # repair's, since a reroute moves the slack by up to 0.13 ns.
  if {$setup_wns < 0} {
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_pin_swap \
      -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -skip_size_down -verbose
    set resized 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        dict set movable $name 1
        incr resized
      }
    }
    puts "Touch-up pass $pass: $resized cells sized up for setup"
    report_worst_slack -max
  }

  if {$misses > 0} {
    foreach name [eco_long_wires 0.1] {
      dict set movable $name 1
    }
  }
  foreach name $hold_pins {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set buffer [eco_insert_buffer sg13g2_dlygate4sd3_1 $pin [lrange [$iterm getAvgXY] 1 2] eco_hold]
    dict set movable $buffer 1
  }
  eco_legalize $movable
  set reroute {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [eco_net_pins $net]} {
      lappend reroute $net
    }
  }
  eco_global_route $reroute congestion_touch_up_$pass
  puts "Touch-up pass $pass: [dict size $movable] cells added or resized, [llength $reroute] nets rerouted"
  detailed_route {*}$route_args
}

if {![design_is_routed]} {
  utl::error FLW 48 "the touched-up design has unrouted nets"
}
orfs_write_db $::env(ANTENNA_ODB)
if {$over > 0 || $misses > 0 || $setup_wns < 0 || $hold_wns < 0} {
  utl::error FLW 49 "$over nets stay over the antenna ratio, $misses pins over a slew or\
    capacitance limit, setup at [format %.3f [sta::time_sta_ui $setup_wns]] ns and hold at\
    [format %.3f [sta::time_sta_ui $hold_wns]] ns, see $report"
}

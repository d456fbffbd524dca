# EXTRACTION
# extract_parasitics rewrites the routed wires and drops the router's patches,
# so it runs in a session of its own on a copy of the database. Sign-off times
# the slow corner with 12% more wire capacitance and the fast corner with 12%
# less, and the copy writes one SPEF for each of them. adjust_rc scales the
# extracted values, not the last adjusted ones.
proc eco_extract {round} {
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
  file delete $stem.odb
  return $stem
}

# ANNOTATION
# Placement estimates go in first and the extracted values over them. A net
# that repair changes later is then estimated again from its Steiner tree,
# where it would otherwise be timed with no wire at all (EST-0027).
proc eco_annotate {stem} {
  estimate_parasitics -placement
  read_spef -corner slow $stem.slow.spef
  read_spef -corner fast $stem.fast.spef
}

proc eco_estimate_net {net} {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} return
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} return
  est::estimate_parasitic_net [lindex [get_nets -of_objects $pin] 0]
}

# PIN SIGNATURES
proc eco_net_pins {net} {
  lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      [$inst getLocation] [$inst getOrient]
  }
}

# GUIDE LENGTH
# Each guide counts its long side less its short side, which leaves out the
# via stacks.
proc eco_guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {abs([$box dx] - [$box dy])}]
  }
  return $length
}

# REROUTE
# The incremental global router reroutes a net only where its pins left the
# global cells that they had when the router started. One standard cell of
# each net to be routed again therefore stands 50 um to the east while the
# router starts and is put back after. The router starts only after the
# edits, because setup repair removes buffers, and a router started on a
# routed database has no global routes to merge them with (GRT-0703).
proc eco_global_route {nets report} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set moved [dict create]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "PLACED"} {
        if {![dict exists $moved $inst]} {
          dict set moved $inst [$inst getLocation]
          lassign [$inst getLocation] x y
          $inst setLocation [expr {$x + 50 * $units}] $y
        }
        break
      }
    }
  }
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  dict for {inst location} $moved {
    $inst setLocation {*}$location
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/$report.rpt
}

# LEGALIZE
# Only the cells named in keep may move: the rest are locked around the
# placer and set back to PLACED after it.
proc eco_legalize {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# ANTENNA GATES
# A net that diode repair leaves over the ratio after its rounds keeps its
# wire, and the gate that the check names gets more gate area instead: the
# ratio is the wire's area over the area of that one gate. The cell is
# resized within its family where a larger size has enough input area on
# that pin, and otherwise gets a buffer beside the pin that is large enough.
# The areas needed carry 25% margin. A buf_2 at the gate did not serve on
# the closure run of 02a85bc, since the long wire stayed on the new buffer's input. On
# that run's final layout one pass resized 8 cells and added one buffer, and
# after the detailed route 2 of its 4 nets were left.
proc eco_gate_areas {} {
  set areas [dict create]
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    set stream [open $lef]
    set text [read $stream]
    close $stream
    set master ""
    set pin ""
    foreach line [split $text \n] {
      if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
      if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
      if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $master ne ""} {
        dict set areas $master $pin $area
      }
    }
  }
  return $areas
}

proc eco_antenna_pins {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set factors [dict create]
  set pin ""
  set ratio 0
  foreach line [split $text \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required] && $pin ne ""} {
      set factor [expr {$ratio / $required}]
      if {![dict exists $factors $pin] || [dict get $factors $pin] < $factor} {
        dict set factors $pin $factor
      }
      continue
    }
    regexp {ratio:\s+([0-9.]+)} $line -> ratio
  }
  if {[dict size $factors] == 0} {
    utl::warn FLW 44 "the antenna check failed but its report names no pin over a limit"
  }
  return $factors
}

proc eco_antenna_gates {report} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set areas [eco_gate_areas]
  set movable [dict create]
  set nets {}
  set resized 0
  set buffered 0
  dict for {pin_name factor} [eco_antenna_pins $report] {
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
      utl::error FLW 43 "the antenna report names $pin_name, which the design lacks"
    }
    set iterm [$inst findITerm $term]
    set master [[$inst getMaster] getName]
    if {![dict exists $areas $master $term]} {
      utl::warn FLW 45 "no gate area for $master/$term in the LEFs, $pin_name left to the check"
      continue
    }
    set needed [expr {[dict get $areas $master $term] * $factor * 1.25}]

    set larger ""
    if {[regexp {^(.*_)([0-9]+)$} $master -> family size]} {
      foreach candidate [lsort -dictionary [dict keys $areas ${family}*]] {
        set candidate_size [string range $candidate [string length $family] end]
        if {![string is digit -strict $candidate_size] || $candidate_size <= $size} continue
        if {![dict exists $areas $candidate $term]} continue
        if {[dict get $areas $candidate $term] >= $needed} {
          set larger $candidate
          break
        }
      }
    }
    if {$larger ne ""} {
      replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$larger] 0]
      incr resized
      dict set movable $inst_name 1
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
          lappend nets [$other getNet]
        }
      }
      puts "Antenna gate $pin_name: ratio [format %.2f $factor] of its limit, $master resized to $larger"
      continue
    }

    set buffer_master sg13g2_buf_16
    foreach candidate {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      if {[dict get $areas $candidate A] >= $needed} {
        set buffer_master $candidate
        break
      }
    }
    # A full estimator pass goes just ahead of each insert. insert_buffer
    # refuses to start while nets have changed since the last pass
    # (EST-0104), and the diode repairs and a replace_cell above change them,
    # since the estimator watches every edit once it has made a pass.
    estimate_parasitics -placement
    lappend nets [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $pin_name] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name antenna_buffer_ -net_name antenna_net_]
    set buffer [sta::sta_to_db_inst $buffer]
    dict set movable [$buffer getName] 1
    lappend nets [$iterm getNet]
    incr buffered
    puts "Antenna gate $pin_name: ratio [format %.2f $factor] of its limit, $buffer_master inserted"
  }
  if {[llength $nets] == 0} return
  global_connect
  eco_legalize $movable
  eco_global_route [lsort -unique $nets] congestion_eco_antenna
  puts "Antenna gates: $resized cells resized, $buffered buffers inserted"
}

# LONG WIRES
# repair_design plans its buffers on a net's Steiner estimate, so a net that
# the router takes round a bank keeps or regains its miss on the extracted
# values. On the closure run of 02a85bc a second round left an
# sg13g2_a22oi_1 at 2.69 ns of slew on 907 um of guides. On the closure run
# of 09afa6c the second round's repair_design put its buffers for eight bank
# address and write registers at the bank pins, 460 um away across the bank,
# and the reroute took each driver's wire 1,260 to 1,390 um round the bank,
# up to 371.5 fF against 300. Each driver whose pin misses on the extracted
# values, or comes within margin of its limit, therefore gets a buf_8 beside
# it ahead of repair_design, and the buffer takes over every load, so that
# the long wire hangs on the buffer. Pads, whose board load sign-off judges
# on their own tables, and clock nets are left alone.
#
# Behind such a buffer the wire alone can still slow the edge past a load's
# limit: on that run's layout a buf_8 drove 1,411 um round bank 1 to its
# A_ADDR[5] at 0.61 ns against the SRAM's 0.6. A load that misses its slew
# limit while its driver meets every limit gets a buf_4 beside it instead.
proc eco_long_wire_misses {margin} {
  set report $::env(OBJECTS_DIR)/eco_long_wires.rpt
  set drivers [dict create]
  set loads [dict create]
  foreach corner {slow fast} {
    report_check_types -max_slew -max_capacitance -max_count 2000 -digits 4 -corner $corner > $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    foreach line [split $text \n] {
      if {![regexp {\((VIOLATED|MET)\)\s*$} $line -> state]} continue
      if {[llength $line] != 5} {
        utl::error FLW 46 "unparsed line in the slew and capacitance report: $line"
      }
      lassign $line name limit value slack
      if {$state eq "MET" && $slack >= $margin * $limit} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [sta::sta_to_db_net [lindex [get_nets -of_objects $pin] 0]]
      if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match "PAD*" [[[$driver getInst] getMaster] getType]]} continue
      if {[get_property $pin direction] eq "input"} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        dict set loads $name [$inst findITerm [get_property $pin lib_pin_name]]
      } else {
        dict set drivers [$net getName] $net
      }
    }
  }

  # A load on a net whose driver is buffered waits for the next round.
  dict for {name iterm} $loads {
    if {[dict exists $drivers [[$iterm getNet] getName]]} {
      dict unset loads $name
    }
  }
  return [list $drivers $loads]
}

proc eco_insert_buffer {master loads location prefix} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $location x y
  set buffer [insert_buffer -buffer_cell $master -load_pins $loads \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name ${prefix}_ -net_name ${prefix}_net_]
  set buffer [sta::sta_to_db_inst $buffer]
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      eco_estimate_net [$iterm getNet]
    }
  }
  return [$buffer getName]
}

proc eco_long_wires {margin} {
  lassign [eco_long_wire_misses $margin] drivers loads
  set buffers {}
  dict for {name net} $drivers {
    set driver [$net getFirstOutput]
    set load_pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $load_pins] == 0} continue
    lappend buffers [eco_insert_buffer sg13g2_buf_8 $load_pins \
      [lrange [$driver getAvgXY] 1 2] eco_long]
  }
  dict for {name iterm} $loads {
    set load_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend buffers [eco_insert_buffer sg13g2_buf_4 $load_pin \
      [lrange [$iterm getAvgXY] 1 2] eco_far]
  }
  return $buffers
}

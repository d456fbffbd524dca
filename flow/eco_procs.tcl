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
  # The diode repairs changed nets since the last full pass of the
  # estimator, and the resizer refuses to edit until it has made one
  # (EST-0104).
  estimate_parasitics -placement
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

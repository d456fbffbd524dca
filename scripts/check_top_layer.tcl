set odb_file $::env(CHECK_ODB)
if {[catch {read_db $odb_file} message] || [ord::get_db_block] eq "NULL"} {
  puts "TOP LAYER FAIL: $odb_file could not be read"
  exit 1
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top_number [[$tech findLayer Metal5] getNumber]
set report_limit 20

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# Cut layers count by their own number, so TopVia1 lies above Metal5
proc note_layer {layer x y} {
  global found top_number
  if {$layer eq "NULL" || [$layer getNumber] <= $top_number} {
    return
  }
  if {![dict exists $found [$layer getName]]} {
    dict set found [$layer getName] [list [$layer getNumber] $x $y]
  }
}

proc note_via {via x y} {
  foreach box [$via getBoxes] {
    note_layer [$box getTechLayer] $x $y
  }
}

# SIGNAL AND CLOCK WIRES
# Pad cells, bond pads and port pins are not wires, so their TopMetal
# shapes never enter this walk. Supply nets carry the grid on TopMetal1 and
# TopMetal2 and are left out.
set decoder [odb::dbWireDecoder]
set nets 0
set offenders {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  incr nets
  set found {}
  set x 0
  set y 0

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        note_via [$decoder getTechVia] $x $y
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        note_via [$decoder getVia] $x $y
      }
      note_layer [$decoder getLayer] $x $y
    }
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        note_via $via [$box xMin] [$box yMin]
      } else {
        note_layer [$box getTechLayer] [$box xMin] [$box yMin]
      }
    }
  }

  if {[dict size $found] > 0} {
    set layers [lsort -integer -index 1 [lmap {name place} $found {list $name {*}$place}]]
    lassign [lindex $layers 0] name number x y
    lappend offenders "[$net getName] has [join [lmap layer $layers {lindex $layer 0}] {, }] above Metal5 at ([um $x], [um $y])"
  }
}

# PORT PINS
# Each port's pin on TopMetal2 is the bond pad's own shape, and it must lie
# on a bond pad or a pad cell.
set pad_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master getType] eq "COVER"} {
    lappend pad_boxes [$inst getBBox]
  }
}

set port_pins 0
set stray_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getNumber] <= $top_number} {
        continue
      }
      incr port_pins
      set inside 0
      foreach pad $pad_boxes {
        if {[$pad xMin] <= [$box xMin] && [$pad yMin] <= [$box yMin] &&
            [$pad xMax] >= [$box xMax] && [$pad yMax] >= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend stray_pins "port [$bterm getName] has a [$layer getName] pin off its pad at ([um [$box xMin]], [um [$box yMin]])"
      }
    }
  }
}
puts "Port pins above Metal5: $port_pins, [llength $stray_pins] of them off a pad"

# VERDICT
set failures [concat $offenders $stray_pins]
foreach failure [lrange $failures 0 [expr {$report_limit - 1}]] {
  puts "FAIL: $failure"
}
if {[llength $failures] > $report_limit} {
  puts "FAIL: [expr {[llength $failures] - $report_limit}] more not listed"
}

if {$nets == 0} {
  puts "TOP LAYER FAIL: $odb_file holds no signal or clock net"
  exit 1
}
if {[llength $failures] > 0} {
  set verdict "[llength $offenders] of $nets signal and clock nets have a wire or via above Metal5"
  if {[llength $stray_pins] > 0} {
    append verdict ", [llength $stray_pins] port pins above Metal5 lie off their pads"
  }
  puts "TOP LAYER FAIL: $verdict"
  exit 1
}
puts "TOP LAYER PASS: $nets signal and clock nets, no wire or via above Metal5"

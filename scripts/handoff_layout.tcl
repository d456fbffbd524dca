set odb_file $::env(CHECK_ODB)
if {[catch {read_db $odb_file} message] || [ord::get_db_block] eq "NULL"} {
  puts "HANDOFF FIGURES FAIL: $odb_file could not be read"
  exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set figures [open $::env(FIGURES_FILE).partial w]

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

proc figure {args} {
  global figures
  puts $figures [join $args " "]
}

proc fail {message} {
  puts "HANDOFF FIGURES FAIL: $message"
  exit 1
}

# Boxes as {llx lly urx ury} in database units
proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {hypot($dx, $dy)}]
}

figure die [um [$die dx]] [um [$die dy]]
figure core {*}[lmap value [box_of $core] {um $value}]

# PADS AND BOND PADS
# Signal pads are named by their port, supply pads by the net they feed.
set bond_pads {}
set pad_counts [dict create signal 0 supply 0]
set pad_names [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "COVER"} {
    lappend bond_pads $inst
  }
}
figure bond_pads [llength $bond_pads]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [$master getType] eq "PAD_SPACER"} {
    continue
  }
  if {[$master getType] eq "PAD_POWER"} {
    if {![regexp {IOPad(IO)?(Vdd|Vss)$} [$master getName] -> io kind]} {
      fail "supply pad [$inst getName] is of an unknown cell [$master getName]"
    }
    set name [[[$inst findITerm [string tolower "$io$kind"]] getNet] getName]
    dict incr pad_counts supply
  } else {
    set port [[[$inst findITerm pad] getNet] get1stBTerm]
    if {$port eq "NULL"} {
      fail "pad [$inst getName] reaches no port"
    }
    set name [$port getName]
    dict incr pad_counts signal
  }
  set touching [lmap bond $bond_pads {expr {[touches [box_of [$bond getBBox]] [box_of [$inst getBBox]]] ? $bond : [continue]}}]
  if {[llength $touching] != 1} {
    fail "pad [$inst getName] touches [llength $touching] bond pads"
  }
  set bond [lindex $touching 0]
  set bond_box [$bond getBBox]
  set layers [lsort -unique [lmap box [[$bond getMaster] getObstructions] {[$box getTechLayer] getName}]]
  foreach mterm [[$bond getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set inset [expr {min([$bond_box xMin] - [$die xMin], [$die xMax] - [$bond_box xMax],
                       [$bond_box yMin] - [$die yMin], [$die yMax] - [$bond_box yMax])}]
  set centre_x [um [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]]
  set centre_y [um [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]]
  dict set pad_names [$inst getName] [list $name $centre_x $centre_y]
  figure bond_pad $name $centre_x $centre_y [um [$bond_box getDX]] [um [$bond_box getDY]] \
    [um $inset] [join [lsort -unique $layers] ,] [$master getName]
}
figure pads signal [dict get $pad_counts signal] supply [dict get $pad_counts supply]

# KEEP-OUT SQUARE
set size [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set square [list [expr {[$core xMax] - $size}] [expr {[$core yMax] - $size}] [$core xMax] [$core yMax]]
lassign $square square_llx square_lly square_urx square_ury
figure keepout {*}[lmap value $square {um $value}]

set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [box_of [$blockage getBBox]] eq $square} {
    set blocked 1
  }
}
figure keepout_blockage $blocked

set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[box_of $box] eq $square} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
figure keepout_obstructions [expr {[llength $obstructed] ? [join [lsort $obstructed] ,] : "none"}]

set rows_inside [llength [lmap row [$block getRows] {expr {[overlaps [box_of [$row getBBox]] $square] ? $row : [continue]}}]]
figure keepout_rows $rows_inside

set cells_inside [llength [lmap inst [$block getInsts] {expr {[overlaps [box_of [$inst getBBox]] $square] && ![[$inst getMaster] isPad] ? $inst : [continue]}}]]
figure keepout_cells $cells_inside

# SIGNAL AND CLOCK WIRES IN THE SQUARE
# Each routed segment is taken as the box between its two points, widened
# by half the layer's width, and each via by its own boxes. The decoder
# gives no patch's corners in Tcl, so a patch counts as a box one pitch
# around its point, which can only add to the count.
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

set decoder [odb::dbWireDecoder]
set entering {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  incr signal_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set boxes {}
  set last {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      set layer [$decoder getLayer]
      if {[llength $last] == 2 && $layer ne "NULL"} {
        set half [expr {[$layer getWidth] / 2}]
        lassign $last x0 y0
        lassign $point x1 y1
        lappend boxes [list $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
      }
      set last [lrange $point 0 1]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lassign $last x y
      lappend boxes {*}[via_boxes [$decoder getTechVia] $x $y]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lassign $last x y
      lappend boxes {*}[via_boxes [$decoder getVia] $x $y]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign $last x y
      set reach [[$decoder getLayer] getPitch]
      lappend boxes [list [$decoder getLayer] [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    }
  }
  foreach entry $boxes {
    if {[overlaps [lrange $entry 1 4] $square]} {
      lappend entering "[$net getName]:[[lindex $entry 0] getName]"
      break
    }
  }
}
if {$signal_nets == 0} {
  fail "$odb_file holds no signal or clock net"
}
figure keepout_signal_nets [llength $entering] of $signal_nets [join [lrange $entering 0 4] ,]

# GRID OVER THE SQUARE
# Straps are listed by centre line, with how far each runs inside the
# square. Any other supply shape or via below TopMetal1 is counted.
set strap_layers {TopMetal1 TopMetal2}
set lower_shapes 0
set strap_vias 0
set via_centres {}
set edge_straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set area [box_of $box]
      if {![overlaps $area $square]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set cut_layers [lsort -unique [lmap shape [$via getBoxes] {[$shape getTechLayer] getName}]]
        if {[lsearch -not -inline -all $cut_layers TopMetal*] eq {TopVia2}} {
          incr strap_vias
          lappend via_centres [expr {([lindex $area 0] + [lindex $area 2]) / 2}]
        } else {
          incr lower_shapes
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $strap_layers} {
        incr lower_shapes
        continue
      }
      lassign $area x0 y0 x1 y1
      if {$layer eq "TopMetal1"} {
        set centre [expr {($x0 + $x1) / 2}]
        set from [expr {max($y0, $square_lly)}]
        set to [expr {min($y1, $square_ury)}]
        set across [expr {min($x1, $square_urx) - max($x0, $square_llx)}]
        set width [expr {$x1 - $x0}]
      } else {
        set centre [expr {($y0 + $y1) / 2}]
        set from [expr {max($x0, $square_llx)}]
        set to [expr {min($x1, $square_urx)}]
        set across [expr {min($y1, $square_ury) - max($y0, $square_lly)}]
        set width [expr {$y1 - $y0}]
      }
      figure strap $layer [$net getName] [um $centre] [um $width] [um $from] [um $to] [um $across]
      if {$layer eq "TopMetal1" && $across < $width} {
        lappend edge_straps [list $x0 $x1]
      }
    }
  }
}
set edge_vias 0
foreach x $via_centres {
  foreach strap $edge_straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      incr edge_vias
    }
  }
}
figure keepout_strap_vias $strap_vias on_edge_straps $edge_vias
figure keepout_lower_supply_shapes $lower_shapes

# NEIGHBOURS
# Halos are the hard blockages that hold a macro.
proc macro_halo {pattern} {
  global block
  set found [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    fail "[llength $found] macros match $pattern"
  }
  set macro [box_of [[lindex $found 0] getBBox]]
  lassign $macro mx0 my0 mx1 my1
  foreach blockage [$block getBlockages] {
    lassign [box_of [$blockage getBBox]] hx0 hy0 hx1 hy1
    if {![$blockage isSoft] && $hx0 <= $mx0 && $hy0 <= $my0 && $hx1 >= $mx1 && $hy1 >= $my1} {
      return [list $macro [list $hx0 $hy0 $hx1 $hy1]]
    }
  }
  fail "macro [[lindex $found 0] getName] has no halo"
}

lassign [macro_halo {u_state1_ram[./]u_macro$}] state1 state1_halo
lassign [macro_halo {u_schedule_ram[./]u_macro$}] schedule schedule_halo
figure state1_sram east [um [lindex $state1 2]] halo_east [um [lindex $state1_halo 2]] halo_south [um [lindex $state1_halo 1]]
figure schedule_sram north [um [lindex $schedule 3]] halo_north [um [lindex $schedule_halo 3]]

# Rows whose east end lies within a micrometre of the square's west edge
set band {}
foreach row [$block getRows] {
  lassign [box_of [$row getBBox]] x0 y0 x1 y1
  if {$x1 <= $square_llx && $square_llx - $x1 <= $dbu} {
    lappend band $y0 $y1
  }
}
if {[llength $band] == 0} {
  fail "no row ends at the square's west edge"
}
figure rows_at_west_edge [expr {[llength $band] / 2}] [um [tcl::mathfunc::min {*}$band]] [um [tcl::mathfunc::max {*}$band]]

set nearest ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set gap [distance [box_of [$inst getBBox]] $square]
  if {$nearest eq "" || $gap < $nearest_gap} {
    set nearest $inst
    set nearest_gap $gap
  }
}
figure nearest_logic_cell [um $nearest_gap] [$nearest getName] [[$nearest getMaster] getName]

set filler_gap ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set gap [distance [box_of [$inst getBBox]] $square]
    if {$filler_gap eq "" || $gap < $filler_gap} {
      set filler_gap $gap
    }
  }
}
figure nearest_filler_cell [um $filler_gap]

# The four pads nearest the square, by the gap between the boxes
set pad_gaps {}
foreach inst [$block getInsts] {
  if {[dict exists $pad_names [$inst getName]]} {
    lappend pad_gaps [list [distance [box_of [$inst getBBox]] $square] [dict get $pad_names [$inst getName]]]
  }
}
foreach entry [lrange [lsort -real -index 0 $pad_gaps] 0 3] {
  lassign $entry gap name
  figure nearest_pad [um $gap] {*}$name
}

# SCAN CHAINS
# Each chain is followed from its scan_in pad through the SCD pins, and
# through the lockup latch and any buffer that repair put on the way. A flop
# takes the clock pad that its clock pin traces back to.
source [file join [file dirname [info script]] clock_trace.tcl]

proc next_stages {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
        lappend found $inst
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master] && [$inst findITerm X] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set scan_flops [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] findMTerm SCD] ne "NULL" ? $inst : [continue]}}]]
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
  set scan_in [$block findInst u_pad_scan_in_$chain]
  set scan_out [$block findInst u_pad_scan_out_$chain]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out pad"
  }
  set net [[$scan_in findITerm p2c] getNet]
  set counts [dict create io_clk 0 core_clk 0]
  set latches 0
  set order {}
  set last ""
  while {1} {
    set stages [next_stages $net]
    if {[llength $stages] == 0} {
      break
    }
    if {[llength $stages] > 1} {
      fail "chain $chain forks at [$net getName]"
    }
    set inst [lindex $stages 0]
    if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
      incr latches
      lappend order latch
    } else {
      set clock [clock_source [[$inst findITerm CLK] getNet]]
      dict incr counts $clock
      if {[lindex $order end] ne $clock} {
        lappend order $clock
      }
      set last [$inst getName]
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [dict get $counts io_clk] + [dict get $counts core_clk] > $scan_flops} {
      fail "chain $chain breaks at [$inst getName]"
    }
  }

  # The last flop's output must reach the scan_out pad through the AND gate
  set reached 0
  set nets [list $net]
  set target [[$scan_out findITerm c2p] getNet]
  for {set depth 0} {$depth < 8 && !$reached} {incr depth} {
    set next {}
    foreach candidate $nets {
      if {$candidate eq $target} {
        set reached 1
      }
      foreach iterm [$candidate getITerms] {
        if {[$iterm isInputSignal]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {!$reached} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  set flops [expr {[dict get $counts io_clk] + [dict get $counts core_clk]}]
  incr chained $flops
  figure chain $chain $flops [dict get $counts io_clk] $latches [dict get $counts core_clk] [join $order ,] $last
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

close $figures
file rename -force $::env(FIGURES_FILE).partial $::env(FIGURES_FILE)
puts "Layout figures written to $::env(FIGURES_FILE)"

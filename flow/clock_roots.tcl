# ROOT GATES
# Each root gate and the always-on flop that drives its enable are moved to
# where their clock enters the core, so the gate sees the clock ahead of its
# whole branch.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height 3780
set gate_pitch 9600

# The core gates run west of the core_clk pad and the io gates east of the
# io_clk pad, so the two groups never mix.
foreach {clock_port direction} {core_clk -1 io_clk 1} {
  set pad [$block findInst u_pad_$clock_port]
  set pad_box [$pad getBBox]
  set root_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set root_y [expr {[$core yMin] + 2 * $row_height}]
  set root_net [[$pad findITerm p2c] getNet]

  set gates {}
  foreach sink [$root_net getITerms] {
    set inst [$sink getInst]
    if {[string match "u_core.u_clock_ctrl.u_gate_*" [$inst getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] == 0} {
    utl::error FLW 21 "no root gate on the $clock_port root net [$root_net getName]"
  }

  set index 0
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    # Synthesis may keep the enable inverted in the flop, with an inverter
    # behind it: that inverter moves with the flop.
    set followers {}
    set driver [[[$gate findITerm GATE] getNet] getFirstOutput]
    while {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
      set cell [$driver getInst]
      set inputs [lmap iterm [$cell getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }]
      if {[llength $inputs] != 1 || [llength $followers] == 2} {
        set driver NULL
        break
      }
      lappend followers $cell
      set driver [[[lindex $inputs 0] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} {
      utl::error FLW 22 "root gate [$gate getName] has no enable flop"
    }
    set flop [$driver getInst]

    set x [expr {$root_x + $direction * $index * 2 * $gate_pitch}]
    $gate setLocation $x $root_y
    $gate setPlacementStatus PLACED
    $flop setLocation [expr {$x + $gate_pitch}] $root_y
    $flop setPlacementStatus PLACED
    foreach cell $followers {
      $cell setLocation $x [expr {$root_y + $row_height}]
      $cell setPlacementStatus PLACED
    }
    puts "Root gate [$gate getName] and enable [$flop getName] at [expr {$x / 1000.0}] [expr {$root_y / 1000.0}]"
    incr index
  }
}

# UNGATED BRANCH
# The registers and leaf gates that run at idle sit on one buffer next to the
# root gates, and their tree is built here rather than by the tree builder. Its
# H-tree of buf_16 stages spanned the core for a few hundred sinks and drew
# most of the idle power. Sinks are split by location into groups of at most
# eight, each driven by a buffer sized for its load, and the groups are grouped
# again up to the head buffer. The balance step later delays the branch as a
# whole. An SRAM on this branch joins it too, and stays early, because the
# balance step never delays a pin above an SRAM.
set ::ungated_cap_per_um 0.0002   ;# pF, clock wire on Metal3 to Metal5
set ::ungated_pin_cap 0.004       ;# pF, flop or gate clock pin

proc location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Halves at the median of the longer side until a group has at most eight
# members within max_span (dbu, half perimeter)
proc split_groups {items max_span} {
  lassign [span $items] width height
  if {[llength $items] <= 8 && $width + $height <= $max_span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $max_span] \
                 [split_groups [lrange $sorted $half end] $max_span]]
}

proc group_cell {items} {
  lassign [span $items] width height
  set load [expr {[llength $items] * $::ungated_pin_cap \
                  + ($width + $height) / 1000.0 * $::ungated_cap_per_um * 1.5}]
  if {$load < 0.035} {
    return sg13g2_buf_4
  } elseif {$load < 0.1} {
    return sg13g2_buf_8
  }
  return sg13g2_buf_16
}

foreach clock_port {core_clk io_clk} {
  set pad [$block findInst u_pad_$clock_port]
  set root_net [[$pad findITerm p2c] getNet]
  set pad_box [$pad getBBox]
  set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2000.0}]
  set y [expr {[$core yMin] / 1000.0 + 10.0}]

  set loads {}
  foreach sink [$root_net getITerms] {
    set inst [$sink getInst]
    if {$inst eq $pad || [$sink isOutputSignal]} {
      continue
    }
    if {[string match "u_core.u_clock_ctrl.u_gate_*" [$inst getName]]} {
      continue
    }
    lappend loads $sink
  }

  # One name per get_pins call, because a Tcl list escapes the backslashes
  # of bus bits a second time and those registers were silently left out.
  set head [insert_buffer -net [$root_net getName] -buffer_cell sg13g2_buf_16 -location [list $x $y] \
    -load_pins [lmap sink $loads {get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"}] \
    -buffer_name clock_${clock_port}_ungated_]
  # As a netlist cell the head buffer leaves the root net to the tree builder,
  # which otherwise skips a net that a repair buffer loads (CTS-0105).
  [sta::sta_to_db_inst $head] setSourceType NETLIST
  set head_net [[[sta::sta_to_db_inst $head] findITerm X] getNet]

  set level 0
  set max_span 120000
  while {[llength $loads] > 8} {
    incr level
    set items [lmap sink $loads {concat [list $sink] [location $sink]}]
    set next {}
    foreach group [split_groups $items $max_span] {
      set members [lmap item $group {lindex $item 0}]
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set gx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}]
      set gy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]
      set buffer [insert_buffer -net [$head_net getName] -buffer_cell [group_cell $group] \
        -location [list $gx $gy] \
        -load_pins [lmap sink $members {get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"}] \
        -buffer_name clock_${clock_port}_ungated_l${level}_ -net_name clock_${clock_port}_ungated_l${level}_net_]
      lappend next [[sta::sta_to_db_inst $buffer] findITerm A]
    }
    puts "Ungated branch of $clock_port, level $level: [llength $loads] loads in [llength $next] groups"
    set loads $next
    set max_span 100000000
  }
}

# The tree builder skips the nets that these buffers drive (CTS-0105),
# and still finds the leaf gates below them.

detailed_placement

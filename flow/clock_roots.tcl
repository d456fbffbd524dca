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
# The tree builder balances each gated branch on its own, and in the first
# tree registers on the bare root arrived 1.1 to 1.6 ns ahead of those behind
# a root gate. A buffer next to the root gates now takes every other register
# and leaf gate of the root, so they get a tree of their own that starts where
# the gated trees start. The SRAMs stay on the bare root, since their early
# clock gives the read path its margin.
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
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    # One name per get_pins call, because a Tcl list escapes the backslashes
    # of bus bits a second time and those registers were silently left out.
    lappend loads [get_pins "[$inst getName]/[[$sink getMTerm] getName]"]
  }

  set head [insert_buffer -net [$root_net getName] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
    -load_pins $loads -buffer_name clock_${clock_port}_ungated_]
  # The tree builder skips any net that a buffer of timing repair already
  # drives (CTS-0105), which left the whole ungated branch to max-length
  # buffers. Marked as a netlist cell, the head buffer gets its tree.
  [sta::sta_to_db_inst $head] setSourceType NETLIST
  puts "Ungated branch of $clock_port: [llength $loads] loads"
}

detailed_placement

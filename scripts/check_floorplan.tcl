read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc overlaps {box llx lly urx ury} {
  return [expr {[$box xMin] < $urx && $llx < [$box xMax] && [$box yMin] < $ury && $lly < [$box yMax]}]
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# OUTLINE AND UTILIZATION
# Cells and macros over the core less the keep-out must come to 52% once
# routed. The core is sized for the routed area, and the tree, hold repair
# and antenna diodes add about four points after placement, so a placed
# design may lie up to 7 points below the target and 3 above it.
set keepout_size 300.0
set utilization_target 52.0
set utilization_below 7.0
set utilization_above 3.0

if {$::env(KEEPOUT_SIZE) != $keepout_size} {
  fail "flow keep-out is $::env(KEEPOUT_SIZE) um, the floorplan's is $keepout_size um"
}

set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$aspect > 1.3} {
  fail [format "core aspect %.2f is over 1.3" $aspect]
}

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set free_area [expr {$core_width * $core_height - $keepout_size * $keepout_size}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
puts [format "Core %.1f x %.1f um, aspect %.2f" $core_width $core_height $aspect]
puts [format "Cells %d (%.0f um2), macros %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $utilization]
if {$utilization < $utilization_target - $utilization_below ||
    $utilization > $utilization_target + $utilization_above} {
  fail [format "utilization %.1f%% is outside %.0f%% -%.0f/+%.0f" $utilization \
    $utilization_target $utilization_below $utilization_above]
}

# KEEP-OUT
# The square at the north-east core corner holds no cell, no Metal1 to
# Metal4 shape of the grid, a placement blockage and routing blockages on
# Metal1 to Metal4.
set size [expr {round($keepout_size * $dbu)}]
set keepout [list [expr {[$core xMax] - $size}] [expr {[$core yMax] - $size}] [$core xMax] [$core yMax]]
lassign $keepout keepout_llx keepout_lly keepout_urx keepout_ury

foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    fail "[$inst getName] lies in the keep-out"
  }
}

proc covers {box llx lly urx ury} {
  return [expr {[$box xMin] <= $llx && [$box yMin] <= $lly && [$box xMax] >= $urx && [$box yMax] >= $ury}]
}

set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$keepout]} {
    set blocked 1
  }
}
if {!$blocked} {
  fail "no placement blockage covers the keep-out"
}

set low_layers {Metal1 Metal2 Metal3 Metal4}
foreach layer $low_layers {
  set obstructed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [covers $box {*}$keepout]} {
      set obstructed 1
    }
  }
  if {!$obstructed} {
    fail "no $layer routing blockage covers the keep-out"
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$wire getTechLayer]]
      }
      foreach layer $layers {
        if {$layer ne "NULL" && [$layer getName] in $low_layers && [overlaps $wire {*}$keepout]} {
          fail "[$net getName] has [$layer getName] in the keep-out"
          break
        }
      }
    }
  }
}

# PADS
# Every signal pad sits on the edge of the pad table, and every supply pad
# is kept from its neighbours by a filler.
set signal_edges {
  {^host_(ready|valid|sop|eop|bytes_\d)$} west
  {^host_data_(\d+)$} host_data
  {^(core_clk|io_clk|core_rst_n|io_rst_n|cycle_start|test_mode|scan_en)$} south
  {^scan_(in|out)_\d$} south
  {^txa_} north
  {^txb_} east
}
set supply_counts {
  vdd {north 2 east 2 west 1 south 1}
  vss {north 2 east 2 west 1 south 1}
  iovdd {north 1 east 1 west 1 south 1}
  iovss {north 1 east 1 west 1 south 1}
}

proc pad_edge {box} {
  global die
  set gaps [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {edge gap} $gaps {
    if {$best eq "" || $gap < $nearest} {
      set best $edge
      set nearest $gap
    }
  }
  return $best
}

set signal_pads 0
set pad_boxes {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match PAD* $type] || $type eq "PAD_SPACER"} {
    continue
  }
  if {![regexp {^u_pad_(.+)$} [$inst getName] -> port]} {
    continue
  }
  set edge [pad_edge [$inst getBBox]]
  lappend pad_boxes [list $inst $edge]
  if {$type eq "PAD_POWER"} {
    regexp {^(io)?(vdd|vss)} $port kind
    if {![regexp "^${kind}_$edge" $port]} {
      fail "supply pad $port sits on the $edge edge"
    }
    dict incr placed_supply "$kind $edge"
    continue
  }
  incr signal_pads
  set expected ""
  foreach {pattern rule} $signal_edges {
    if {[regexp $pattern $port -> bit]} {
      set expected $rule
      if {$rule eq "host_data"} {
        set expected [expr {$bit < 18 ? "west" : "south"}]
      }
      break
    }
  }
  if {$expected eq ""} {
    fail "pad $port has no edge in the pad table"
  } elseif {$edge ne $expected} {
    fail "pad $port sits on the $edge edge, the pad table puts it $expected"
  }
}
if {$signal_pads != 59} {
  fail "$signal_pads signal pads, the pad table has 59"
}
foreach {kind counts} $supply_counts {
  foreach {edge count} $counts {
    set found [expr {[dict exists $placed_supply "$kind $edge"] ? [dict get $placed_supply "$kind $edge"] : 0}]
    if {$found != $count} {
      fail "$found $kind pads on the $edge edge, the pad table has $count"
    }
  }
}

foreach entry $pad_boxes {
  lassign $entry inst edge
  if {[[$inst getMaster] getType] ne "PAD_POWER"} {
    continue
  }
  set box [$inst getBBox]
  foreach other $pad_boxes {
    lassign $other neighbour neighbour_edge
    set other_box [$neighbour getBBox]
    if {$neighbour eq $inst || $neighbour_edge ne $edge} {
      continue
    }
    if {[$box xMin] <= [$other_box xMax] && [$other_box xMin] <= [$box xMax] &&
        [$box yMin] <= [$other_box yMax] && [$other_box yMin] <= [$box yMax]} {
      fail "supply pad [$inst getName] abuts [$neighbour getName]"
    }
  }
}

# PAD TABLE
# The table is read from the floorplan note itself, and every pad's name,
# edge and place in its row must match it. A bus range such as
# host_bytes[1:0] lists its bits in the order written.
set table_file $::env(PROJECT_DIR)/doc/floorplan.rst
set lines {}
if {![catch {open $table_file} file]} {
  set lines [split [read $file] \n]
  close $file
}
set header [lsearch -regexp $lines {^edge\s+order\s+pads\s*$}]
set table_edges {}
if {$header > 0} {
  set columns [lmap span [regexp -all -indices -inline {=+} [lindex $lines [expr {$header - 1}]]] {lindex $span 0}]
  lassign $columns edge_column order_column pads_column
  for {set index [expr {$header + 2}]} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^=[= ]*$} $line]} {
      break
    }
    set edge [string trim [string range $line $edge_column [expr {$order_column - 1}]]]
    set order [string trim [string range $line $order_column [expr {$pads_column - 1}]]]
    if {$edge ne ""} {
      lappend table_edges $edge
      set table_order($edge) $order
      set table_text($edge) ""
    }
    append table_text([lindex $table_edges end]) " [string range $line $pads_column end]"
  }
}
if {[llength $table_edges] == 0} {
  fail "no pad table in $table_file"
}

foreach edge $table_edges {
  set expected {}
  foreach item [split $table_text($edge) ,] {
    set item [string trim $item]
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend expected ${base}_$bit
      }
    } elseif {$item ne ""} {
      lappend expected [string tolower $item]
    }
  }
  if {![regexp {^(north|south|east|west) to (north|south|east|west)$} $table_order($edge) -> start]} {
    fail "the pad table gives the $edge edge no order"
    continue
  }

  set placed {}
  foreach pad_entry $pad_boxes {
    lassign $pad_entry inst pad_edge
    if {$pad_edge ne $edge} {
      continue
    }
    set box [$inst getBBox]
    set centre_x [expr {[$box xMin] + [$box xMax]}]
    set centre_y [expr {[$box yMin] + [$box yMax]}]
    set along [dict get [list west $centre_x east [expr {-$centre_x}] south $centre_y north [expr {-$centre_y}]] $start]
    regexp {^u_pad_(.+)$} [$inst getName] -> name
    if {[[$inst getMaster] getType] eq "PAD_POWER"} {
      regexp {^(io)?(vdd|vss)} $name name
    }
    lappend placed [list $along $name]
  }
  set placed [lmap pad [lsort -integer -index 0 $placed] {lindex $pad 1}]

  if {[llength $placed] != [llength $expected]} {
    fail "the $edge edge holds [llength $placed] pads, the pad table lists [llength $expected]"
  }
  set position 0
  set differences {}
  foreach name $placed table_name $expected {
    incr position
    if {$name ne $table_name} {
      lappend differences "$position ($name, table $table_name)"
    }
  }
  if {[llength $differences] > 0} {
    set shown [join [lrange $differences 0 3] {, }]
    if {[llength $differences] > 4} {
      append shown " and [expr {[llength $differences] - 4}] more"
    }
    fail "the $edge edge, $table_order($edge), differs from the pad table at position $shown"
  }
}
foreach pad_entry $pad_boxes {
  lassign $pad_entry inst pad_edge
  if {$pad_edge ni $table_edges} {
    fail "pad [$inst getName] sits on the $pad_edge edge, which the pad table does not list"
  }
}

# MACROS
# Each macro keeps its planned orientation and faces its pins to its logic.
# Buffer banks face their pins into a shared channel of 150 um.
set macro_plans {
  {u_frame_buffer[./]g_bank} {R0 MX} {N S}
  {u_policer[./]u_config_ram} {R90} {E}
  {u_policer[./]u_state[01]_ram} {R0} {S}
  {u_queue_mgr[./]u_link_ram} {MX} {N}
  {u_tt_integration[./]u_schedule_ram} {R0} {S}
}
set bank_channel 150.0
set channel_tolerance 5.0

proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {($sum_x / $count - [$box xMin]) / [$box getDX]}]
  set y [expr {($sum_y / $count - [$box yMin]) / [$box getDY]}]
  set sides [list W $x E [expr {1.0 - $x}] S $y N [expr {1.0 - $y}]]
  set best ""
  foreach {side distance} $sides {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

set banks {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set name [string map {\\ ""} [$inst getName]]
  set planned 0
  foreach {pattern orients sides} $macro_plans {
    if {![regexp $pattern $name]} {
      continue
    }
    set planned 1
    set side [pin_side $inst]
    if {[$inst getOrient] ni $orients} {
      fail "macro $name is [$inst getOrient], planned [join $orients { or }]"
    }
    if {$side ni $sides} {
      fail "macro $name faces its pins $side, planned [join $sides { or }]"
    }
    if {[string match *g_bank* $pattern]} {
      lappend banks [list $inst $side]
    }
  }
  if {!$planned} {
    fail "macro $name has no planned place"
  }
}
if {$macro_count != 13} {
  fail "$macro_count macros, the floorplan has 13"
}

foreach entry $banks {
  lassign $entry inst side
  set box [$inst getBBox]
  set partnered 0
  foreach other $banks {
    lassign $other partner partner_side
    set partner_box [$partner getBBox]
    if {$partner eq $inst || [$partner_box xMin] != [$box xMin]} {
      continue
    }
    if {$side eq "N" && $partner_side eq "S"} {
      set channel [expr {([$partner_box yMin] - [$box yMax]) / double($dbu)}]
    } elseif {$side eq "S" && $partner_side eq "N"} {
      set channel [expr {([$box yMin] - [$partner_box yMax]) / double($dbu)}]
    } else {
      continue
    }
    if {abs($channel - $bank_channel) <= $channel_tolerance} {
      set partnered 1
    }
  }
  if {!$partnered} {
    fail "bank [$inst getName] shares no $bank_channel um pin channel with another bank"
  }
}

# SCAN CHAINS
# Four chains from scan_in to scan_out, within 1% of each other in length,
# crossing from io_clk to core_clk at most once and there through a lockup
# latch, and never ending on a synchronizer's first stage.
source [file join [file dirname [info script]] clock_trace.tcl]

proc reaches {net target depth} {
  if {$net eq $target} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
          [reaches [$output getNet] $target [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Repair buffers may stand between one scan element and the next
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
        lappend found $inst
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

set lengths {}
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
  set scan_in [$block findInst u_pad_scan_in_$chain]
  set scan_out [$block findInst u_pad_scan_out_$chain]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "scan chain $chain has no scan_in or scan_out pad"
    continue
  }
  set net [[$scan_in findITerm p2c] getNet]
  set length 0
  set domain ""
  set crossings 0
  set last ""
  set after_latch 0
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      fail "scan chain $chain forks at [$net getName]"
      break
    }
    set inst [lindex $next 0]
    if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
      set after_latch 1
    } else {
      incr length
      set clock [clock_source [[$inst findITerm CLK] getNet]]
      if {$domain ne "" && $clock ne $domain} {
        incr crossings
        if {$domain ne "io_clk" || !$after_latch} {
          fail "scan chain $chain passes from $domain to $clock at [$inst getName] without a lockup latch"
        }
      }
      set domain $clock
      set after_latch 0
      set last $inst
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || $length > $scan_flops} {
      fail "scan chain $chain breaks at [$inst getName]"
      break
    }
  }
  if {$length == 0} {
    fail "scan chain $chain is not stitched"
    continue
  }
  if {$crossings > 1} {
    fail "scan chain $chain changes clock $crossings times"
  }
  if {[string match *meta_q* [$last getName]]} {
    fail "scan chain $chain ends on the synchronizer stage [$last getName]"
  }
  if {![reaches $net [[$scan_out findITerm c2p] getNet] 8]} {
    fail "scan chain $chain does not end at scan_out\[$chain\]"
  }
  lappend lengths $length
  incr chained $length
  puts "Scan chain $chain: $length flops, ending at [$last getName]"
}
if {[llength $lengths] == 4} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {($longest - $shortest) > 0.01 * $longest} {
    fail "scan chains of $shortest to $longest flops differ by more than 1%"
  }
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5, TopMetal1 and TopMetal2 carry the grid.
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {$::env($setting) ni $allowed} {
    fail "$setting is $::env($setting), signals may use only Metal1 to Metal5"
  }
}
set top_level [[$tech findLayer Metal5] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
  fail "the database allows signal routing above Metal5"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "FLOORPLAN CHECK FAIL ([llength $failures])"
  exit 1
}
puts "FLOORPLAN CHECK PASS"

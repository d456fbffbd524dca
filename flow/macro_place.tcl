set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set ::site_width [expr {[$site getWidth] / double($dbu)}]
set ::row_height [expr {[$site getHeight] / double($dbu)}]

# Macros sit on the site grid, which lies on the manufacturing grid
proc snap_x {x {mode round}} {
  set sites [expr {$x / $::site_width}]
  set sites [expr {$mode eq "floor" ? floor($sites + 1e-6) : round($sites)}]
  return [expr {$sites * $::site_width}]
}
proc snap_y {y {mode round}} {
  set rows [expr {$y / $::row_height}]
  set rows [expr {$mode eq "floor" ? floor($rows + 1e-6) : round($rows)}]
  return [expr {$rows * $::row_height}]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "[llength $found] macros match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Places a macro with its footprint's lower-left corner at (x, y) and notes the
# side its pins face, for the halos
set ::placed_macros {}
proc place_at {inst x y orient pin_side {snap round}} {
  place_macro -macro_name [$inst getName] -location [list [snap_x $x $snap] [snap_y $y $snap]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend ::placed_macros [list $inst $pin_side]
}

# BUFFER BANKS
# Two columns of four beside the central read channel. Each pair of rows
# faces its pins into one shared channel, and the pairs stand back to back.
lassign [macro_size [find_macro {u_frame_buffer[./]g_bank\[0\][./]}]] bank_width bank_height
set pin_channel 150.0
set back_gap 20.0
set read_channel 200.0
set column_x(0) [expr {($core_llx + $core_urx - $read_channel) / 2.0 - $bank_width}]
set column_x(1) [expr {($core_llx + $core_urx + $read_channel) / 2.0}]
set row_y(0) $core_lly
set row_y(1) [expr {[snap_y $row_y(0)] + $bank_height + $pin_channel}]
set row_y(2) [expr {[snap_y $row_y(1)] + $bank_height + $back_gap}]
set row_y(3) [expr {[snap_y $row_y(2)] + $bank_height + $pin_channel}]
set bank_top [expr {[snap_y $row_y(3)] + $bank_height}]

for {set bank 0} {$bank < 8} {incr bank} {
  set column [expr {$bank / 4}]
  set row [expr {$bank % 4}]
  set inst [find_macro "u_frame_buffer\[./\]g_bank\\\[$bank\\\]\[./\]"]
  if {$row % 2 == 0} {
    place_at $inst $column_x($column) $row_y($row) MX N
  } else {
    place_at $inst $column_x($column) $row_y($row) R0 S
  }
}

# POLICER SRAMS
# The configuration SRAM stands on end against the west edge with its pins
# facing east. The state SRAMs sit on the north edge with their pins facing
# down onto the policer and the array, clear of the keep-out.
set halo 40.0
set pin_halo 10.0
set config_ram [find_macro {u_policer[./]u_config_ram[./]}]
lassign [macro_size $config_ram] config_width config_height
place_at $config_ram $core_llx [expr {$core_ury - $config_width}] R90 E floor

set state_gap [expr {2 * $halo}]
set state0_ram [find_macro {u_policer[./]u_state0_ram[./]}]
set state1_ram [find_macro {u_policer[./]u_state1_ram[./]}]
lassign [macro_size $state0_ram] state_width state_height
set keepout_llx [expr {$core_urx - $::env(KEEPOUT_SIZE)}]
set keepout_lly [expr {$core_ury - $::env(KEEPOUT_SIZE)}]
set state1_x [expr {$keepout_llx - $halo - $state_width}]
set state0_x [expr {$state1_x - $state_gap - $state_width}]
place_at $state0_ram $state0_x [expr {$core_ury - $state_height}] R0 S floor
place_at $state1_ram $state1_x [expr {$core_ury - $state_height}] R0 S floor

# LINK SRAM
# Above the west bank column, pins facing up into the queue manager
set link_ram [find_macro {u_queue_mgr[./]u_link_ram[./]}]
place_at $link_ram $column_x(0) [expr {$bank_top + $halo}] MX N

# SCHEDULE SRAM
# Flush east under the keep-out, pins facing down onto the integration unit
set schedule_ram [find_macro {u_tt_integration[./]u_schedule_ram[./]}]
lassign [macro_size $schedule_ram] schedule_width schedule_height
place_at $schedule_ram [expr {$core_urx - $schedule_width}] \
  [expr {$keepout_lly - $halo - $schedule_height}] R0 S floor

# HALOS
foreach entry $::placed_macros {
  lassign $entry inst pin_side
  set box [$inst getBBox]
  foreach side {W S E N} {
    set width($side) [expr {round(($side eq $pin_side ? $pin_halo : $halo) * $dbu)}]
  }
  set llx [expr {max([$core xMin], [$box xMin] - $width(W))}]
  set lly [expr {max([$core yMin], [$box yMin] - $width(S))}]
  set urx [expr {min([$core xMax], [$box xMax] + $width(E))}]
  set ury [expr {min([$core yMax], [$box yMax] + $width(N))}]
  odb::dbBlockage_create $block $llx $lly $urx $ury
}

set unplaced [llength [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] && ![$inst isFixed] ? $inst : [continue]}
}]]
if {$unplaced > 0} {
  utl::error FLW 11 "$unplaced macros have no planned place"
}

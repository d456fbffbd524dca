# PAD ORDER
# West runs north to south and south runs west to east, so the host bus
# turns the south-west corner in bit order. North and east run with the axis.
set pads(west) {
  host_ready host_valid host_sop host_eop host_bytes_1 host_bytes_0
  iovdd_west iovss_west
  host_data_0 host_data_1 host_data_2 host_data_3 host_data_4 host_data_5
  vdd_west_0 vss_west_0
  host_data_6 host_data_7 host_data_8 host_data_9 host_data_10 host_data_11
  host_data_12 host_data_13 host_data_14 host_data_15 host_data_16 host_data_17
}
set pads(south) {
  host_data_18 host_data_19 host_data_20 host_data_21 host_data_22 host_data_23
  host_data_24 host_data_25 host_data_26 host_data_27 host_data_28 host_data_29
  host_data_30 host_data_31
  vdd_south_0 vss_south_0
  core_clk io_clk core_rst_n io_rst_n cycle_start
  iovdd_south iovss_south
  test_mode scan_en scan_in_0 scan_in_1 scan_in_2 scan_in_3
  scan_out_0 scan_out_1 scan_out_2 scan_out_3
}
set pads(north) {
  txa_txd_0 txa_txd_1 txa_tx_en vdd_north_0 vss_north_0
  iovdd_north iovss_north vdd_north_1 vss_north_1
}
set pads(east) {
  vdd_east_0 vss_east_0 txb_txd_0 txb_txd_1 txb_tx_en
  iovdd_east iovss_east vdd_east_1 vss_east_1
}

# PAD SUPPLIES
# The supply nets must exist before the pads are joined by abutment, or the
# ring gets nets of its own.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# IO SITES
set bondpad_size $::env(IO_BONDPAD_SIZE)
set io_offset [expr {$bondpad_size + $::env(IO_SEALRING_OFFSET)}]
set pad_depth $::env(IO_LENGTH)
set pad_width $::env(IO_WIDTH)

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# PAD POSITIONS
# Supply pads must not abut another pad, so each one that would gets a
# 10 um filler on that side. West and south are full rows, north and east
# are spread evenly.
set supply_gap 10.0
lassign $::env(DIE_AREA) die_llx die_lly die_urx die_ury
set row_start [expr {$io_offset + $pad_depth}]
set row_length(south) [expr {$die_urx - $die_llx - 2 * $row_start}]
set row_length(north) $row_length(south)
set row_length(west) [expr {$die_ury - $die_lly - 2 * $row_start}]
set row_length(east) $row_length(west)

proc is_supply {name} {
  return [regexp {^(io)?v(dd|ss)_} $name]
}

foreach edge {west south north east} {
  set names $pads($edge)
  set count [llength $names]
  set offsets {}
  if {$edge in {west south}} {
    set position 0.0
    set previous ""
    foreach name $names {
      if {$previous ne "" && ([is_supply $name] || [is_supply $previous])} {
        set position [expr {$position + $supply_gap}]
      }
      lappend offsets $position
      set position [expr {$position + $pad_width}]
      set previous $name
    }
    set slack [expr {$row_length($edge) - $position}]
    set offsets [lmap offset $offsets {expr {$offset + $slack / 2.0}}]
  } else {
    set slack [expr {$row_length($edge) - $count * $pad_width}]
    set spacing [expr {$slack / ($count + 1)}]
    for {set index 0} {$index < $count} {incr index} {
      lappend offsets [expr {$spacing * ($index + 1) + $pad_width * $index}]
    }
  }
  if {$slack < 0} {
    utl::error FLW 1 "$edge pads need [expr {-$slack}] um more than the die gives"
  }

  # West is listed north to south, the row counts south to north
  if {$edge eq "west"} {
    set offsets [lmap offset $offsets {expr {$row_length(west) - $pad_width - $offset}}]
  }

  set row IO_[string toupper $edge]
  foreach name $names offset $offsets {
    set location [expr {$row_start + round($offset)}]
    place_pad -row $row -location $location u_pad_$name
  }
}

# CORNERS, FILLERS AND BOND PADS
place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

global_connect
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 -$bondpad_size]
remove_io_rows

set odb_file $::env(CHECK_ODB)
if {[catch {read_db $odb_file} message] || [ord::get_db_block] eq "NULL"} {
  puts "PINOUT FAIL: $odb_file could not be read"
  exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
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

proc touches {a b} {
  return [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] &&
                [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
}

# PADS AND BOND PADS
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "COVER"} {
    lappend bond_pads $inst
  } elseif {[$master isPad] && [$master getType] ne "PAD_SPACER"} {
    lappend pads $inst
  }
}

set rows {}
set failed 0
foreach pad $pads {
  set master [$pad getMaster]
  set cell [$master getName]
  set box [$pad getBBox]
  set edge [pad_edge $box]

  set bond ""
  foreach candidate $bond_pads {
    if {[touches [$candidate getBBox] $box]} {
      lappend bond $candidate
    }
  }
  if {[llength $bond] != 1} {
    puts "PINOUT FAIL: pad [$pad getName] touches [llength $bond] bond pads"
    set failed 1
    continue
  }
  set bond_box [$bond getBBox]
  set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
  set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]

  # Supply pads are named by the net that they feed, signal pads by their port
  if {[$master getType] eq "PAD_POWER"} {
    regexp {IOPad(IO)?(Vdd|Vss)$} $cell -> io kind
    set pin [string tolower "$io$kind"]
    set net [[$pad findITerm $pin] getNet]
    set name [$net getName]
    set direction [string tolower [$net getSigType]]
    set drive ""
    set domain [expr {$io eq "" ? "core" : "I/O"}]
    set supply $name
  } else {
    set net [[$pad findITerm pad] getNet]
    set port [$net get1stBTerm]
    if {$port eq "NULL"} {
      puts "PINOUT FAIL: pad [$pad getName] reaches no port"
      set failed 1
      continue
    }
    set name [$port getName]
    set direction [string tolower [$port getIoType]]
    set drive [expr {[regexp {(\d+)mA$} $cell -> current] ? $current : ""}]
    set domain "I/O"
    set supply "[[[$pad findITerm iovdd] getNet] getName]/[[[$pad findITerm iovss] getNet] getName]"
  }

  # West counts from the north, south and north from the west and east from
  # the south, as the pad table lists them
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [dict get {west 0 south 1 north 2 east 3} $edge]
  set along [dict get [list west [expr {-$centre_y}] south $centre_x north $centre_x east $centre_y] $edge]
  lappend rows [list $key $along $edge $name [$pad getName] $cell $bond_x $bond_y $direction $drive $domain $supply]
}
if {$failed} {
  exit 1
}

set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
set pinout {}
set previous ""
foreach row $rows {
  lassign $row key along edge name instance cell bond_x bond_y direction drive domain supply
  if {$edge ne $previous} {
    set position 0
    set previous $edge
  }
  incr position
  lappend pinout [list $edge $position $name $instance $cell [um $bond_x] [um $bond_y] $direction $drive $domain $supply]
}

# OUTLINE
# The kit's seal ring script draws the ring's boundary on the die outline
# and the ring itself inside an edge box. Its widths are read from the kit,
# because no view of the ring reaches the database.
set kit_pcells $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib
set seal_read [catch {
  set file [open $kit_pcells/sg13g2_tech.json]
  set tech_params [read $file]
  close $file
  set file [open $kit_pcells/ihp/sealring_code.py]
  set seal_code [read $file]
  close $file
} message]
if {$seal_read ||
    ![regexp {"sealring_complete_edgeBox": "([0-9.]+)u"} $tech_params -> edge_box] ||
    ![regexp {\n\s*corner_width = ([0-9.]+)} $seal_code -> ring_width] ||
    ![regexp {\n\s*metalOffset = ([0-9.]+) \+ corner_width \+ edgeBox} $seal_code -> ring_gap]} {
  puts "PINOUT FAIL: the seal ring's widths could not be read from the kit in $kit_pcells"
  exit 1
}
set seal_inner [expr {$edge_box + $ring_gap + 2 * $ring_width}]

lassign $::env(CORE_AREA) core_llx core_lly core_urx core_ury
set keepout_size $::env(KEEPOUT_SIZE)
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
lassign $die_box die_llx die_lly die_urx die_ury
set seal_box [list [format %.2f [expr {$die_llx + $seal_inner}]] [format %.2f [expr {$die_lly + $seal_inner}]] \
  [format %.2f [expr {$die_urx - $seal_inner}]] [format %.2f [expr {$die_ury - $seal_inner}]]]
set outline [list \
  [list die {*}$die_box "[format %.2f [expr {$die_urx - $die_llx}]] x [format %.2f [expr {$die_ury - $die_lly}]]"] \
  [list "seal ring, outer edge" {*}$die_box "the die outline, $edge_box um outside the drawn ring (the kit's default edge box)"] \
  [list "seal ring, inner edge" {*}$seal_box "[format %.1f $seal_inner] um inside the die edge, metal ring $ring_width um wide"] \
  [list core {*}[lmap value $::env(CORE_AREA) {format %.2f $value}] ""] \
  [list keep-out [format %.2f [expr {$core_urx - $keepout_size}]] [format %.2f [expr {$core_ury - $keepout_size}]] \
    [format %.2f $core_urx] [format %.2f $core_ury] "$keepout_size um square at the north-east core corner"]]

# CSV
proc csv_line {fields} {
  set quoted {}
  foreach field $fields {
    if {[regexp {[,"]} $field]} {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend quoted $field
  }
  return [join $quoted ,]
}

proc write_file {path lines} {
  set file [open $path.partial w]
  puts -nonewline $file [join $lines \n]\n
  close $file
  file rename -force $path.partial $path
}

set csv [list [csv_line {edge position name instance cell bond_x_um bond_y_um direction drive_mA domain supply}]]
foreach row $pinout {
  lappend csv [csv_line $row]
}
write_file $::env(PINOUT_CSV) $csv

set csv [list [csv_line {item llx_um lly_um urx_um ury_um note}]]
foreach row $outline {
  lappend csv [csv_line $row]
}
write_file $::env(OUTLINE_CSV) $csv

# RESTRUCTUREDTEXT
proc rst_table {header rows} {
  set widths [lmap title $header {string length $title}]
  foreach row $rows {
    set widths [lmap width $widths field $row {expr {max($width, [string length $field])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  foreach row [list $header $rule {*}$rows] {
    if {$row eq $rule} {
      lappend lines $rule
      continue
    }
    set fields [lmap width $widths field $row {format "%-*s" $width $field}]
    lappend lines [string trimright [join $fields " "]]
  }
  lappend lines $rule
  return $lines
}

set rst [rst_table {item "llx (um)" "lly (um)" "urx (um)" "ury (um)" note} $outline]
lappend rst ""
set pad_rows [lmap row $pinout {
  lassign $row edge position name instance cell bond_x bond_y direction drive domain supply
  list $edge $position "``$name``" $cell $bond_x $bond_y $direction [expr {$drive eq "" ? "" : "$drive mA"}] \
    "$domain ($supply)"
}]
lappend rst {*}[rst_table {edge pos name "pad cell" "bond x (um)" "bond y (um)" dir drive supply} $pad_rows]
write_file $::env(PINOUT_RST) $rst

puts "Pinout: [llength $pinout] pads, [llength [lsearch -all -not -regexp -index 7 $pinout {^(power|ground)$}]] signal and [llength [lsearch -all -regexp -index 7 $pinout {^(power|ground)$}]] supply"
puts "Written: $::env(PINOUT_CSV), $::env(OUTLINE_CSV), $::env(PINOUT_RST)"

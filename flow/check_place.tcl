source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS
# Every warning while the SDC is read counts, since a pattern that matches
# nothing is only a warning to the timer.
tee -quiet -variable sdc_log [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "sdc: $line"
  }
}

tee -quiet -variable setup_log {check_setup -verbose}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Every supply pin is on a net of its own kind, and the core nets pass the
# grid check (every instance reaches the grid).
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend failures "[expr {$open_pins - 10}] more supply pins are not connected"
}

# The pads are no terminals to the grid checker, so the core grid's joints
# with the pad ring's rails are counted on their own.
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -dont_require_terminals} connected] || !$connected} {
    lappend failures "power grid $net_name is not connected: $connected"
  }
  set net [$block findNet $net_name]
  set pads {}
  foreach iterm [$net getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      lappend pads [$iterm getInst]
    }
  }
  set joined {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire xMin] >= [$core xMin] && [$wire xMax] <= [$core xMax] &&
          [$wire yMin] >= [$core yMin] && [$wire yMax] <= [$core yMax]} {
        continue
      }
      foreach pad $pads {
        set pad_box [$pad getBBox]
        if {[$wire xMin] < [$pad_box xMax] && [$pad_box xMin] < [$wire xMax] &&
            [$wire yMin] < [$pad_box yMax] && [$pad_box yMin] < [$wire yMax]} {
          lappend joined [$pad getName]
        }
      }
    }
  }
  set joined [lsort -unique $joined]
  puts "$net_name grid joins the pad ring at [llength $joined] pads"
  if {[llength $joined] == 0} {
    lappend failures "the $net_name grid does not reach the pad ring"
  }
}

# FIGURES
estimate_parasitics -placement
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Standard cells: %d, %.0f um2" $cells $cell_area]
puts [format "Setup, ideal clocks: WNS %.3f ns, TNS %.1f ns" \
  [worst_slack -max] [total_negative_slack -max]]
puts [format "Hold, ideal clocks: WNS %.3f ns" [worst_slack -min]]

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "CHECK PLACE FAIL ([llength $failures])"
  exit 1
}
puts "CHECK PLACE PASS"

# CLOCK OF A NET
# Follows a clock net back through the tree's buffers, inverters and delay
# cells and the root gates to its clock pad. A net that reaches no pad is
# reported through the caller's fail proc and counts as unknown.
proc clock_source {net} {
  global clock_of_net
  set key [$net getName]
  if {[info exists clock_of_net($key)]} {
    return $clock_of_net($key)
  }
  set source ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_pad_(core_clk|io_clk)$} [$inst getName] -> pad]} {
      set source $pad
    } elseif {[regexp {gcp} $master]} {
      set source [clock_source [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set source [clock_source [[$inst findITerm A] getNet]]
    }
  }
  if {$source eq ""} {
    fail "clock net $key traces to no clock pad"
    set source unknown
  }
  set clock_of_net($key) $source
  return $source
}

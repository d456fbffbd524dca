set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# KEEP-OUT
# The north-east corner is left to a later analog block. It takes no
# cells and no Metal1 to Metal4, including the rails, so its rows are cut.
set size [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set keepout [list [expr {[$core xMax] - $size}] [expr {[$core yMax] - $size}] [$core xMax] [$core yMax]]
odb::dbBlockage_create $block {*}$keepout

set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# ROWS
cut_rows

foreach row [$block getRows] {
  set box [$row getBBox]
  lassign $keepout keepout_llx keepout_lly keepout_urx keepout_ury
  if {[$box yMax] <= $keepout_lly || [$box yMin] >= $keepout_ury ||
      [$box xMax] <= $keepout_llx || [$box xMin] >= $keepout_urx} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set west_sites [expr {($keepout_llx - [$box xMin]) / $spacing}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block $name $row_site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $spacing
  }
}

# ROWS UNDER HALOS
# A row left between a macro's halo and the keep-out can hold no cell, yet
# it gets rails, and the grid reaches them with no strap (PSM-0069 at the
# final report). Rows with less than one free site are removed.
set halos {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend halos [$blockage getBBox]
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set covered {}
  foreach halo $halos {
    if {[$halo yMin] <= [$box yMin] && [$halo yMax] >= [$box yMax] &&
        [$halo xMax] > [$box xMin] && [$halo xMin] < [$box xMax]} {
      lappend covered [list [expr {max([$halo xMin], [$box xMin])}] [expr {min([$halo xMax], [$box xMax])}]]
    }
  }
  set free [expr {[$box xMax] - [$box xMin]}]
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span from to
    if {$to > $reach} {
      set free [expr {$free - ($to - max($from, $reach))}]
      set reach $to
    }
  }
  if {$free < [$row getSpacing]} {
    puts "Row [$row getName] lies under halos, removed"
    odb::dbRow_destroy $row
  }
}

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

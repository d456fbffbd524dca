# The net from host_ready's output register to its pad gets a TopVia1 up
# from Metal5 and a 20 um TopMetal1 wire beside the pad's c2p pin.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pin [[$block findInst u_pad_host_ready] findITerm c2p]
set net [$pin getNet]
set box [$pin getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

set via ""
foreach candidate [$tech getVias] {
  if {[[$candidate getBottomLayer] getName] eq "Metal5" && [[$candidate getTopLayer] getName] eq "TopMetal1"} {
    set via $candidate
    break
  }
}

set stub [odb::dbWire_create $block]
set encoder [odb::dbWireEncoder]
$encoder begin $stub
$encoder newPath [$tech findLayer Metal5] ROUTED
$encoder addPoint $x $y
$encoder addTechVia $via
$encoder addPoint [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
$encoder end
[$net getWire] append $stub
odb::dbWire_destroy $stub
puts "Wire above Metal5 added to net [$net getName]"

write_db $::env(BAD_ODB)

# Channel A's and channel B's enable pads trade places, so txb_tx_en lands
# on the north edge and txa_tx_en on the east edge.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set north [$block findInst u_pad_txa_tx_en]
set east [$block findInst u_pad_txb_tx_en]

set north_place [list [$north getOrient] {*}[$north getLocation]]
set east_place [list [$east getOrient] {*}[$east getLocation]]
foreach {pad place} [list $north $east_place $east $north_place] {
  lassign $place orient x y
  $pad setPlacementStatus PLACED
  $pad setOrient $orient
  $pad setLocation $x $y
  $pad setPlacementStatus FIRM
}

write_db $::env(BAD_ODB)

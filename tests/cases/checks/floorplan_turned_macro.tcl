# bad input for scripts/check_floorplan.tcl: the placed database with channel-store macro 1 turned to MY
set placed $::env(PLACED_ODB)
set turned $::env(TURNED_ODB)
read_db $placed
set block [ord::get_db_block]
set found 0
foreach inst [$block getInsts] {
  if {[string match {u_store.g_macro*1*.u_sram.u_macro} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    set found 1
  }
}
if {!$found} {
  error "channel-store macro 1 not found"
}
write_db $turned

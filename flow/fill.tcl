# Repair may take cells of the speed flavour, and each flavour needs fillers of its own implant
# (DPL-0050), so the fillers come in every flavour that the block uses.
proc place_fillers {} {
  global fill_cells vt_main
  set flavours {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt] && $vt ni $flavours} {
      lappend flavours $vt
    }
  }
  set cells {}
  foreach vt $flavours {
    foreach name $fill_cells {
      regsub "_${vt_main}\$" $name _$vt name
      lappend cells $name
    }
  }
  filler_placement $cells
}

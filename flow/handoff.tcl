source [file join [file dirname [info script]] load.tcl]

# one corner a session: with several loaded, the fast view gets the slow clock-to-output
set corner $::env(CORNER)
read_checkpoint $final_dir/final.odb $corner [list $vt_main $vt_speed $vt_slow]
set handoff_dir $final_dir/handoff
file mkdir $handoff_dir

# parasitics from the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff_dir/$design.spef
read_spef $handoff_dir/$design.spef

# the timing view is written without the driving cells, which write_timing_model would count into every arc
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib

if {$corner ne "SS"} {
  exit
}

# abstract, and the pin order that both neighbours and the report builder abut to
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rows {}
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    lappend rows [list [$bterm getName] $layer $x $y]
  }
}
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
foreach edge {west east north south} {
  set file [open $handoff_dir/pin_order_$edge.txt w]
  puts $file "# $design pins on the $edge edge, in order along it: name, layer, x and y of the pin centre in um"
  set selected {}
  foreach row $rows {
    lassign $row name layer x y
    switch $edge {
      west  { set on [expr {$x < 1.0}] ; set key $y }
      east  { set on [expr {$x > $width - 1.0}] ; set key $y }
      north { set on [expr {$y > $height - 1.0}] ; set key $x }
      south { set on [expr {$y < 1.0}] ; set key $x }
    }
    if {$on} {
      lappend selected [list $key $name $layer $x $y]
    }
  }
  foreach entry [lsort -real -index 0 $selected] {
    lassign $entry key name layer x y
    puts $file [format "%-20s %-3s %9.3f %9.3f" $name $layer $x $y]
  }
  close $file
}

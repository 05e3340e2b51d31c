source [file join [file dirname [info script]] load.tcl]

read_db $eco_dir/repair.odb
set block [ord::get_db_block]

# only the changed nets have guides; the router's first passes leave every other wire in place
set changed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr changed
  }
}
puts "eco route: $changed changed nets"

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

write_checkpoint $eco_dir route

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] fill.tcl]

read_checkpoint $route_dir/global_route.odb $route_corners
read_guides $route_dir/global_route.guide
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# detailed route on the layers that global routing used
detailed_route -output_drc $route_dir/route_drc.rpt \
  -droute_end_iter $droute_iterations -verbose 1

# the route is kept ahead of fill, which once stopped on a flavour without fillers (run r21)
write_db $route_dir/routed_unfilled.odb

# fill every row that the cells leave free
place_fillers
global_connect
check_placement -verbose

write_checkpoint $route_dir route
write_def $route_dir/route.def

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

read_checkpoint $cts_dir/cts.odb $route_corners
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $dont_use
file mkdir $route_dir

# signals on M2 to M7, clocks from M4 up; M8 and M9 carry only the grid
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 100 -congestion_report_file $route_dir/congestion.rpt -verbose

# repair with global-route parasitics, then route the changes incrementally
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold waits for the extracted wires of the eco stage. Repaired here, every buffer reroutes its
# nets incrementally on one thread: 1,246 buffers took 75 minutes.
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $route_dir/congestion_repair.rpt
check_placement -verbose

write_checkpoint $route_dir global_route
write_guides $route_dir/global_route.guide

estimate_parasitics -global_routing
report_stage $route_dir "global route, [join $route_corners], functional mode"


source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]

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

# The die's margins south and north of the core pass under the macros' M1 to M4 obstructions, and in
# run r28 two feedthrough crossings took the south one on M4 for 149 um, where their repeaters saw
# 349 ps of slew. M2 and M4 are closed there, 0.2 um clear of the core's rails, so crossings go over
# the macros on M6. A region adjustment of the global router left 47 nets in the margin (runs r30 and r31).
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set clearance [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 5}]
foreach layer {M2 M4} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  odb::dbObstruction_create $block $tech_layer [$die xMin] [$die yMin] [$die xMax] [expr {[$core yMin] - $clearance}]
  odb::dbObstruction_create $block $tech_layer [$die xMin] [expr {[$core yMax] + $clearance}] [$die xMax] [$die yMax]
}

global_route -congestion_iterations 100 -congestion_report_file $route_dir/congestion.rpt -verbose

# Slew, setup and hold are repaired here, at every corner that sign-off times, with margins for what
# the routed wires add. The detailed route is the only one, and the routed block then takes only
# swaps that keep every wire.
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100

# With global-route parasitics the resizer routes every net that it changes again, on one thread,
# and hold repair over 9,725 endpoints had placed no buffer in its first 10 minutes. The routed nets
# therefore keep their global-route parasitics from a SPEF, and the nets that hold repair creates
# are estimated from placement. The SPEF comes as one file for each corner.
estimate_parasitics -global_routing -spef_file $route_dir/global_route.spef
estimate_parasitics -placement
foreach corner $route_corners {
  read_spef -corner $corner $route_dir/global_route_$corner.spef
}

# The platform bars every *xp* cell, the delay cells among them. They give more hold delay for
# their area than buffers, and buffers alone overflowed the west feedthrough strip's routing.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$vt_main]
# Hold cells keep the setup margin: in run r25 a delay cell (HB4xp67, 84.5 ps at SS) landed on the
# register file's worst read path, which lost 54 ps.
# Data paths take the full margin first, with the scan inputs held out, then every path the scan
# inputs' own smaller one.
set scan_inputs [get_pins -hierarchical */SI]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin \
  -max_buffer_percent $hold_buffer_percent
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $route_scan_hold_margin -setup_margin $route_setup_margin \
  -max_buffer_percent $hold_buffer_percent
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect
puts "hold cells: [hold_cell_classes]"

# the block is routed again as a whole
global_route -congestion_iterations 100 -congestion_report_file $route_dir/congestion_repair.rpt -verbose

# Legalizing thousands of hold cells moves cells and stretches their wires. In run r25 the last
# global route showed 24 pins over the slew limit, and the routed block 20, up to 572 ps at the end
# of a 176 um wire and on hold cells among others. Slew is repaired once more on this route, and the
# few changed nets are routed incrementally.
# The hold passes above saw the first route's wires and placement estimates for their new nets. In
# run r32 a scan input that met its 15 ps there missed by 5.4 ps on the final route and by 7.8 ps
# once extracted, on a bare wire from a register that the swaps could not slow, so hold is repaired
# once more on the final route (run r33: 6 cells, worst hold from -5.4 to +10.1 ps).
# Legalizing the hold cells moved cells up to 37.6 um in run r38, and on the final route the
# register-file bypass missed setup by 71.2 ps on 36 endpoints, after the repair on the first route
# had met it. Setup is therefore repaired once more here, ahead of the last hold pass.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
# In run r39 two scan inputs met this pass's margin here and missed by 6.1 and 2.9 ps at SS once
# extracted, on bare wires to flops that sat 38 ps after the reference register, where no later swap
# can help. Their minimum input delay is therefore held early for this pass, and the constraints are
# read again after it.
set scan_core_in {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_in [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$route_scan_port_hold_extra}] $scan_core_in
repair_timing -hold -hold_margin $route_final_hold_margin -setup_margin $route_setup_margin \
  -max_buffer_percent $hold_buffer_percent
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $route_dir/congestion_slew.rpt
check_placement -verbose
global_connect
puts "hold cells after the final pass: [hold_cell_classes]"

write_checkpoint $route_dir global_route
write_guides $route_dir/global_route.guide

estimate_parasitics -global_routing
report_stage $route_dir "global route, [join $route_corners], functional mode"
foreach corner $route_corners {
  report_port_registers $corner
}


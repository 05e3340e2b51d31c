source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] fill.tcl]

read_db $eco_dir/repair.odb
set block [ord::get_db_block]

# A detailed route that kept the unchanged wires stopped in its third pass on a pin of an
# unchanged net (DRT-1231, no access point), after two passes that each swept the whole die. Every
# signal net is therefore routed again from its guides, as the route stage does.
set rerouted 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
puts "eco route: wires of $rerouted nets removed"
if {[llength $unguided]} {
  puts "eco route: [llength $unguided] nets without guides, such as [lrange $unguided 0 9]"
  exit 1
}

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1

write_db $eco_dir/routed_unfilled.odb

place_fillers
global_connect
check_placement -verbose

write_checkpoint $eco_dir route

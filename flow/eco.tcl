source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]

# slew, setup and hold repair on the routed database, with the routed wires extracted, and a
# global route of the changed nets
read_checkpoint $route_dir/route.odb $eco_corners
set_dont_use $dont_use
file mkdir $eco_dir

set block [ord::get_db_block]
# repair sees parasitics only as read from a SPEF, one corner at a time; the kit has one set of rules
foreach corner $eco_corners {
  read_spef -corner $corner $eco_dir/route.spef
}

# The port budgets count from the mean clock arrival as timed when the constraints are read, so
# they follow the wires. Read first, they put the mean 14 ps early at SS on r23's layout.
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
align_port_registers $eco_port_early_limit $eco_port_late_limit $eco_port_input_window 1 $port_delay_cell 0 \
  eco_port_clock_delay
foreach corner $eco_corners {
  report_port_registers $corner
}
set moved_clock_nets {}
foreach net $::port_clock_nets {
  lappend moved_clock_nets [$net getName]
}

# a delay buffer whose registers all moved up drives nothing now, and the router wants a guide for
# every pin
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        incr loads
      }
    }
    if {$loads} continue
    set input_net [[$inst findITerm A] getNet]
    if {$input_net ne "NULL"} {
      lappend moved_clock_nets [$input_net getName]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set again 1
  }
}
puts "eco: $removed buffers without a load removed"

# Without an estimate, a net that repair creates has no parasitics at all, and in run r19 hold
# cells that looked free drove 20 fF at a 286 ps slew once routed (setup -112 ps). The placement
# estimate serves the new nets; the SPEF, read again on top, keeps every routed net as extracted.
estimate_parasitics -placement
foreach corner $eco_corners {
  read_spef -corner $corner $eco_dir/route.spef
}
# the eco route moves wires again, and left four pins 1 to 6% over the slew limit at SS in r23
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin

# The platform bars every *xp* cell, the delay cells among them. They give more hold delay for
# their area than buffers, and buffers alone overflowed the west feedthrough strip's routing.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$vt_main]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# new and resized cells, and the nets on their pins
set changed {}
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $moved_clock_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
puts "eco: [llength $changed] new or resized cells on [dict size $nets] nets"

# only the changed cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# The changed nets lose their wires and get guides from a global route of their own. Every other
# net keeps the guides of the route stage, which the eco route follows.
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
# the global router's slack estimates reduce each extracted net anew, which kept it on one thread
# for over 45 minutes, so it runs on placement estimates and without critical nets
estimate_parasitics -placement
global_route -congestion_iterations 100 -critical_nets_percentage 0 -allow_congestion -verbose \
  -congestion_report_file $eco_dir/congestion.rpt

write_checkpoint $eco_dir repair


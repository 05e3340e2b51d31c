source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]

read_checkpoint $place_dir/place.odb $cts_corners
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use
file mkdir $cts_dir

# the tree is built from the main flavour; speed cells come back for timing repair
set_dont_use [speed_cells]

set block [ord::get_db_block]

# SRAM clock pins come off the tree, so that the builder balances the flops alone
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}

# clock wires on M5, whose resistance is well below the platform's estimate; the builder fails to find
# the master of any dummy load cell here (CTS-0118), so it balances without them
set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -dont_use_dummy_load \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]

# the constraints again, now with the tree's latencies for the port budgets
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# each SRAM takes its clock from the ungated tree net whose arrival is nearest to the mean arrival
# less the macros' hold time, so that their inputs need no hold buffers and their write paths lose
# no more setup than that; a wire of 1 um counts as 1 ps in the choice, since the macro's clock
# pin is a large load at the end of it
proc ungated_from_clk {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc box_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![ungated_from_clk $inst]} continue
  set output [get_pins [$inst getName]/Y]
  lappend taps [list $inst [get_property $output arrival_max_rise]]
}
if {![llength $taps]} {
  error "the clock tree has no ungated buffer"
}
# the late arrival at the slow corner, at the flops' clock pins and at the taps alike
set total 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set target [expr {$total / max($count, 1) - $sram_clock_lead}]
foreach entry $sram_clock_pins {
  lassign $entry pin net_name
  lassign [box_centre [$pin getInst]] x y
  set best ""
  set best_cost 0
  foreach tap $taps {
    lassign $tap inst arrival
    lassign [box_centre $inst] tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
    set cost [expr {abs($arrival - $target) + $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  lassign $best inst arrival
  $pin connect [[$inst findITerm Y] getNet]
  puts [format "%s clocked from %s, %.1f ps against a target of %.1f ps" [[$pin getInst] getName] [$inst getName] $arrival $target]
}
estimate_parasitics -placement

repair_clock_nets
detailed_placement -max_displacement $max_displacement

# port registers to the mean arrival, then the constraints again so that the budgets' reference
# register is chosen on the final tree
align_port_registers $port_early_limit $port_late_limit $port_rounds $port_delay_cell
detailed_placement -max_displacement $max_displacement
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

write_checkpoint $cts_dir cts_tree

# setup at SS, then hold at FF with margin, speed cells allowed from here on
unset_dont_use [speed_cells]
set_dont_use $dont_use
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect

write_checkpoint $cts_dir cts
write_sdc $cts_dir/cts.sdc

# report in functional mode
read_sdc $sdc_func
estimate_parasitics -placement
report_stage $cts_dir "clock tree, [join $cts_corners], functional mode"
report_clock_skew > $cts_dir/clock_skew.txt

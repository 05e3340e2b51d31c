source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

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

# each SRAM takes its clock from the input of the leaf buffer nearest to it, one buffer stage
# ahead of the flops, which covers most of the macros' 50 ps hold time without hold buffers
# a leaf buffer qualifies when buffers alone lead from it back to the clk port, never a clock gate
proc ungated_from_clk {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {![regexp {^BUF} $master_name]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set drives_flops 0
    foreach sink [[$output getNet] getITerms] {
      if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK" && [string match *DF* [[[$sink getInst] getMaster] getName]]} {
        set drives_flops 1
        break
      }
    }
    if {$drives_flops && [ungated_from_clk $inst]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc box_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves [leaf_buffers]
if {![llength $leaves]} {
  error "the clock tree has no leaf buffer"
}
foreach entry $sram_clock_pins {
  lassign $entry pin net_name
  lassign [box_centre [$pin getInst]] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [box_centre $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect [[$best findITerm A] getNet]
  puts "[[$pin getInst] getName] clocked ahead of [$best getName], [expr {$best_distance / 1000.0}] um away"
}

# the constraints again, now with the tree's latencies for the port budgets
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement -max_displacement $max_displacement

# port registers to the mean arrival, then the constraints again so that the budgets' reference
# register is chosen on the final tree
align_port_registers $port_early_limit $port_late_limit $port_rounds $port_delay_cell
detailed_placement -max_displacement $max_displacement

# scan chains in runs of one leaf clock each, ahead of hold repair
file copy -force $place_dir/scan_chains.tsv $cts_dir/scan_chains.tsv
restitch_by_clock $cts_dir/scan_chains.tsv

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

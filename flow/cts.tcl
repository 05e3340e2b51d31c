source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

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
centre_clock_buffers $clock_buffer_offset_limit
split_wide_leaves $leaf_span_limit $leaf_rounds

# leaves to the registers' mean arrival, ahead of the SRAM taps, and input registers early
set input_names [input_register_names]
balance_clock_leaves clk SS $leaf_early_limit $leaf_late_limit $leaf_delay_step $leaf_rounds $leaf_delay_cell \
  $input_names $port_input_window

# Synthesis maps every clock gate to ICGx1, and repair leaves clock gates alone. Once the balancing
# had moved late leaf drivers up to a gate, an ICGx1 drove up to eight buffers at 400 ps of slew, and
# its registers sat up to 180 ps after the mean arrival (run r21). Each gate is sized for its load,
# and the leaves are balanced again.
estimate_parasitics -placement
set resized_gates 0
foreach inst [$block getInsts] {
  if {![regexp {^ICGx1_} [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  foreach size $clock_gate_sizes {
    set master ${size}_ASAP7_75t_$vt_main
    if {[get_property [get_cells $name] ref_name] ne $master} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    if {[get_property [get_pins $name/GCLK] slew_max] <= $clock_gate_slew_limit} break
  }
  if {$size ne [lindex $clock_gate_sizes 0]} {
    incr resized_gates
  }
}
puts "clock gates: $resized_gates resized"
balance_clock_leaves clk SS $leaf_early_limit $leaf_late_limit $leaf_delay_step $leaf_rounds $leaf_delay_cell \
  $input_names $port_input_window

# Each SRAM is clocked about sram_clock_lead ahead of the registers' mean arrival. The macros hold
# their inputs for 50 ps, and that lead at FF spares the hold buffers on the 2,100 SRAM inputs; their
# write data and addresses come from registers, so the setup side has room for it. Each macro gets a
# branch of its own: a buffer at the tap, beside a driver or buffer of an ungated tree net, and one
# beside the clock pin. The tap buffer keeps the branch's wire off the tree, and a tree net feeds one
# branch at most. In run r35 five macros hung straight on one upper-level net, whose wire repair then
# delayed half the registers and clocked the FIFO macros 90 ps after the mean, and their inputs took
# 1,100 hold cells in the 12 um channel between two of them.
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
    set master_name [[[$driver getInst] getMaster] getName]
    if {![regexp {^BUF} $master_name]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ungated tree nets: {net arrival at its driver (ps, SS) {x y of the driver and of each buffer it feeds}}
proc ungated_tree_nets {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    if {[string match sram_clock_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated_from_clk $inst]} continue
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise 1]
    if {![dict exists $arrivals clk SS]} continue
    set points [list [box_centre [$inst getBBox]]]
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [regexp {^BUF} [[[$sink getInst] getMaster] getName]]} {
        lappend points [box_centre [[$sink getInst] getBBox]]
      }
    }
    lappend found [list $net [sta::time_sta_ui [dict get $arrivals clk SS]] $points]
  }
  return $found
}

proc pin_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

# beside the clock pin, outside the macro's halo
proc sram_buffer_location {pin} {
  global macro_halo
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [box_centre [$pin getBBox]] x y
  set macro_box [[$pin getInst] getBBox]
  set offset [expr {round(($macro_halo + 1.0) * $dbu)}]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    return [list [expr {$x - $offset}] $y]
  }
  return [list [expr {$x + $offset}] $y]
}

proc place_new_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output_net
}

# the tap net for one macro: nearest to the target arrival at the pin, with the branch estimated
# from its length and corrected by what the last round measured
proc choose_sram_tap {pin target correction used} {
  global sram_tree_nets sram_clock_branch_delay sram_clock_wire_delay sram_clock_wire_weight
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [sram_buffer_location $pin] x y
  set best ""
  foreach candidate $sram_tree_nets {
    lassign $candidate net arrival points
    if {[lsearch -exact $used [$net getName]] >= 0} continue
    set distance ""
    foreach point $points {
      lassign $point point_x point_y
      set here [expr {double(abs($point_x - $x) + abs($point_y - $y)) / $dbu}]
      if {$distance eq "" || $here < $distance} {
        set distance $here
        set tap_point $point
      }
    }
    set estimate [expr {$arrival + $sram_clock_branch_delay + $sram_clock_wire_delay * $distance + $correction}]
    set score [expr {abs($estimate - $target) + $sram_clock_wire_weight * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $arrival $distance $tap_point]
    }
  }
  return $best
}

estimate_parasitics -placement
set sram_target [expr {[mean_clock_arrival clk SS] - $sram_clock_lead}]
set sram_tree_nets [ungated_tree_nets]
if {![llength $sram_tree_nets]} {
  error "the clock tree has no ungated net"
}

# taps in rounds: each macro whose clock misses the target by more than the tolerance is moved to
# another tap, with the branch delay that this round measured
set sram_corrections {}
foreach entry $sram_clock_pins {
  lappend sram_corrections 0.0
}
set sram_taps {}
for {set round 1} {$round <= $sram_clock_rounds} {incr round} {
  set used {}
  set branches {}
  set index 0
  foreach entry $sram_clock_pins {
    lassign $entry pin net_name
    set correction [lindex $sram_corrections $index]
    set tap [choose_sram_tap $pin $sram_target $correction $used]
    if {$tap eq ""} {
      error "no ungated tree net is left for [[$pin getInst] getName]"
    }
    lassign $tap score net arrival distance tap_point
    lappend used [$net getName]
    lassign $tap_point tap_x tap_y
    lassign [sram_buffer_location $pin] x y
    set branch_net [place_new_buffer sram_clock_tap_$index $sram_clock_tap_buffer $tap_x $tap_y $net]
    set pin_net [place_new_buffer sram_clock_buffer_$index $sram_clock_buffer $x $y $branch_net]
    $pin connect $pin_net
    lappend branches [list $pin $net $arrival $distance]
    incr index
  }

  estimate_parasitics -placement
  set mean [mean_clock_arrival clk SS]
  set sram_target [expr {$mean - $sram_clock_lead}]
  set misses 0
  set index 0
  set next_corrections {}
  foreach branch $branches {
    lassign $branch pin net arrival distance
    set pin_name [[$pin getInst] getName]/clk
    set measured [pin_arrival $pin_name SS]
    set estimate [expr {$arrival + $sram_clock_branch_delay + $sram_clock_wire_delay * $distance}]
    lappend next_corrections [expr {$measured - $estimate}]
    set error [expr {$measured - $sram_target}]
    if {abs($error) > $sram_clock_tolerance} {
      incr misses
    }
    puts [format "round %d: %s from %s (%.1f ps), %.1f um, clock at %.1f ps, %.1f ps ahead of the mean" \
      $round [[$pin getInst] getName] [$net getName] $arrival $distance $measured [expr {$mean - $measured}]]
    incr index
  }
  set sram_corrections $next_corrections
  if {!$misses || $round == $sram_clock_rounds} break

  # take every branch down for the next round
  foreach branch $branches {
    lassign $branch pin
    set pin_net [$pin getNet]
    $pin disconnect
    set sram_buffer [[$pin_net getFirstOutput] getInst]
    set branch_net [[$sram_buffer findITerm A] getNet]
    set tap_buffer [[$branch_net getFirstOutput] getInst]
    odb::dbInst_destroy $sram_buffer
    odb::dbInst_destroy $tap_buffer
    odb::dbNet_destroy $pin_net
    odb::dbNet_destroy $branch_net
  }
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
align_port_registers $port_early_limit $port_late_limit $port_input_window $port_rounds $port_delay_cell 1 \
  port_clock_delay
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
foreach corner $cts_corners {
  report_port_registers $corner
}

# the macros' clock lead on the finished tree
foreach corner $cts_corners {
  set mean [mean_clock_arrival clk $corner]
  foreach entry $sram_clock_pins {
    set name [[[lindex $entry 0] getInst] getName]
    set lead [expr {$mean - [pin_arrival $name/clk $corner]}]
    puts [format "%s clock %.1f ps ahead of the mean at %s" $name $lead $corner]
    if {$corner eq "SS" && abs($lead - $sram_clock_lead) > $sram_clock_lead_limit} {
      error [format "%s is clocked %.1f ps ahead of the mean at SS, outside %d +/- %d ps" $name $lead \
        $sram_clock_lead $sram_clock_lead_limit]
    }
  }
}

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
puts "hold cells: [hold_cell_classes]"

# report in functional mode
read_sdc $sdc_func
estimate_parasitics -placement
report_stage $cts_dir "clock tree, [join $cts_corners], functional mode"
report_clock_skew > $cts_dir/clock_skew.txt

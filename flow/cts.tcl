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

# Each SRAM takes its clock from the ungated tree net whose arrival is nearest to the registers'
# mean less the lead, weighed against the wire to it. The macros hold their inputs for 50 ps, and
# a lead of about that much at FF spares the hold buffers on the 2,100 SRAM inputs; their write
# data and addresses come from registers, so the setup side has room for it.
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

estimate_parasitics -placement
set sram_goal [expr {[mean_clock_arrival clk SS] - $sram_clock_lead - $sram_clock_buffer_delay}]
set sram_buffers 0
set tree_nets [ungated_tree_nets]
if {![llength $tree_nets]} {
  error "the clock tree has no ungated net"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach entry $sram_clock_pins {
  lassign $entry pin net_name
  lassign [box_centre [$pin getBBox]] x y
  set best ""
  foreach candidate $tree_nets {
    lassign $candidate net arrival points
    set distance ""
    foreach point $points {
      lassign $point point_x point_y
      set here [expr {double(abs($point_x - $x) + abs($point_y - $y)) / $dbu}]
      set distance [expr {$distance eq "" ? $here : min($distance, $here)}]
    }
    set score [expr {abs($arrival - $sram_goal) + $sram_clock_wire_weight * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $arrival $distance]
    }
  }
  lassign $best score net arrival distance

  # a buffer of its own beside the clock pin keeps the macro's load off the tree net
  set name sram_clock_buffer_[incr sram_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $name]
  set buffer_net [odb::dbNet_create $block ${name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  $buffer setLocation [expr {$x - round(($macro_halo + 1.0) * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked from %s, %.1f ps for %.1f ps, %.1f um away" [[$pin getInst] getName] [$net getName] $arrival $sram_goal $distance]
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

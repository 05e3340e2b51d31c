source [file join [file dirname [info script]] load.tcl]

# The last setup and slew misses on the routed block are mended by swapping cells to the speed
# flavour, and hold misses by swapping them to the slow one. The flavours share every pin and
# blockage shape but the implant, so no wire changes.
read_checkpoint $swap_input $swap_corners [list $vt_main $vt_speed $vt_slow]
set block [ord::get_db_block]

# extracted wires, read ahead of the constraints, which place the port budgets at the mean clock
# arrival as timed when they are read
foreach corner $swap_corners {
  read_spef -corner $corner $eco_dir/swap.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# again, since the timer keeps the net models that it built before the ports' set_load
foreach corner $swap_corners {
  read_spef -corner $corner $eco_dir/swap.spef
}

proc flavour_twin {inst vt} {
  global vt_main swap_excluded_masters
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_$vt_main $master]} {
    return ""
  }
  foreach pattern $swap_excluded_masters {
    if {[string match $pattern $master]} {
      return ""
    }
  }
  set base [string range $master 0 end-[string length $vt_main]]
  return [lindex [get_lib_cells -quiet */$base$vt] 0]
}

proc speed_twin {inst} {
  global vt_speed
  return [flavour_twin $inst $vt_speed]
}

proc worst_hold_through {inst} {
  global swap_corners
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set worst 1e9
  foreach corner $swap_corners {
    foreach path [find_timing_paths -path_delay min -through $outputs -corner $corner] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc worst_setup_through {inst} {
  global swap_corners
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set worst 1e9
  foreach corner $swap_corners {
    foreach path [find_timing_paths -path_delay max -through $outputs -corner $corner] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc endpoint_object {endpoint} {
  set object [get_pins -quiet $endpoint]
  if {![llength $object]} {
    set object [get_ports $endpoint]
  }
  return $object
}

proc hold_slack {endpoint} {
  return [get_property [lindex [find_timing_paths -path_delay min -to [endpoint_object $endpoint]] 0] slack]
}

proc setup_slack {endpoint} {
  return [get_property [lindex [find_timing_paths -path_delay max -to [endpoint_object $endpoint]] 0] slack]
}

proc replace_master {inst master_name} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master_name] 0]
}

# A swap stands only where hold through the cell stays above the margin at every corner, since the
# speed flavour is faster at FF too.
proc try_swap {inst} {
  global swap_hold_margin
  set twin [speed_twin $inst]
  if {$twin eq ""} {
    return 0
  }
  set master [[$inst getMaster] getName]
  replace_cell [get_cells [$inst getName]] $twin
  if {[worst_hold_through $inst] < $swap_hold_margin} {
    replace_master $inst $master
    return 0
  }
  return 1
}

# cells of a path with the delay of each, read out ahead of any swap, which frees the timer's paths
proc path_stages {path} {
  set stages {}
  set previous 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend stages [list [expr {$arrival - $previous}] [get_full_name [get_cells -of_objects $pin]]]
    }
    set previous $arrival
  }
  return $stages
}

set swapped [dict create]

# hold: cells along each path below the target to the slow flavour, the slowest stage first, where
# setup through the cell keeps its margin at every corner
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $swap_hold_target]
  if {![llength $paths]} break
  puts [format "eco_swap: round %d, %d endpoints below %.1f ps of hold" $round [llength $paths] $swap_hold_target]
  set targets {}
  foreach path $paths {
    lappend targets [list [get_full_name [get_property $path endpoint]] [path_stages $path]]
  }

  set progress 0
  foreach target $targets {
    lassign $target endpoint stages
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      # escaped names, such as a register's, are not found; registers are never swapped
      set inst [$block findInst [lindex $stage 1]]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
      set twin [flavour_twin $inst $vt_slow]
      if {$twin eq ""} continue
      set before [hold_slack $endpoint]
      if {$before >= $swap_hold_target} break
      set master [[$inst getMaster] getName]
      replace_cell [get_cells [$inst getName]] $twin
      if {[worst_setup_through $inst] < $swap_setup_margin || [hold_slack $endpoint] <= $before} {
        replace_master $inst $master
        continue
      }
      dict set swapped [$inst getName] $master
      set progress 1
    }
  }
  if {!$progress} break
}
set hold_swaps [dict size $swapped]

# setup: cells along each missing path, the slowest stage first, until the path meets the margin
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $swap_setup_margin]
  if {![llength $paths]} break
  puts [format "eco_swap: round %d, %d endpoints below %.1f ps" $round [llength $paths] $swap_setup_margin]

  set targets {}
  foreach path $paths {
    lappend targets [list [get_full_name [get_property $path endpoint]] [path_stages $path]]
  }

  set progress 0
  foreach target $targets {
    lassign $target endpoint stages
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      # escaped names, such as a register's, are not found; registers are never swapped
      set inst [$block findInst [lindex $stage 1]]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      set before [setup_slack $endpoint]
      if {$before >= $swap_setup_margin} break
      if {![try_swap $inst]} continue
      if {[setup_slack $endpoint] <= $before} {
        replace_master $inst $master
        continue
      }
      dict set swapped [$inst getName] $master
      set progress 1
    }
  }
  if {!$progress} break
}
set setup_swaps [expr {[dict size $swapped] - $hold_swaps}]

# slew: the driver of each pin within the margin of the limit
proc slew_violators {} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "eco_swap: unread slew report line: $line"
    }
  }
  if {![llength $pins] && [sta::max_slew_violation_count] > 0} {
    error "eco_swap: [sta::max_slew_violation_count] slew violations, none read from the report"
  }
  return $pins
}

proc net_drivers {net} {
  global block
  set insts {}
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL"} continue
    if {[[[$inst findITerm [get_property $driver lib_pin_name]] getNet] getSigType] eq "CLOCK"} continue
    lappend insts $inst
  }
  return $insts
}

set_max_transition [expr {$swap_slew_limit - $swap_slew_margin}] [current_design]
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set pins [slew_violators]
  if {![llength $pins]} break
  puts [format "eco_swap: round %d, %d pins within %.0f ps of the slew limit" $round [llength $pins] $swap_slew_margin]
  set progress 0
  foreach name $pins {
    foreach inst [net_drivers [get_nets -of_objects [get_pins $name]]] {
      if {[dict exists $swapped [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {[try_swap $inst]} {
        dict set swapped [$inst getName] $master
        set progress 1
      }
    }
  }
  if {!$progress} break
}
set slew_swaps [expr {[dict size $swapped] - $hold_swaps - $setup_swaps}]

puts "eco_swap: $hold_swaps cells swapped for hold, $setup_swaps for setup, $slew_swaps for slew"
dict for {name master} $swapped {
  puts "eco_swap: $name $master -> [[[$block findInst $name] getMaster] getName]"
}

# what is left, at the limits themselves
set_max_transition $swap_slew_limit [current_design]
set left [slew_violators]
puts "eco_swap: [llength $left] pins over the slew limit[expr {[llength $left] ? ": [join $left {, }]" : ""}]"
# a later search frees the paths of an earlier one
foreach corner $swap_corners {
  set row [list $corner]
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    lappend row [get_property $path slack] [get_full_name [get_property $path endpoint]]
  }
  puts [format "eco_swap: %s setup %.1f ps (%s), hold %.1f ps (%s)" {*}$row]
}

write_db $eco_dir/swap.odb

# register-file paths in groups of their own: reads from the entries and read addresses, the
# bypass from the write ports, and writes from the CORDIC outputs
proc define_regfile_groups {} {
  global regfile_entries regfile_read_addresses regfile_write_ports cordic_inputs cordic_outputs
  set entries [get_cells $regfile_entries]
  set inputs [get_cells $cordic_inputs]
  group_path -name regfile_read -from [concat $entries [get_cells $regfile_read_addresses]] -to $inputs
  group_path -name regfile_bypass -from [get_cells $regfile_write_ports] -to $inputs
  group_path -name regfile_write -from [get_cells $cordic_outputs] -to $entries
}

# worst and total negative setup slack of each path group, in ps. A later search frees the paths
# of an earlier one, so each is read before the next.
proc group_slacks {} {
  set rows {}
  foreach group [lsort [sta::path_group_names]] {
    set worst [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1]
    if {![llength $worst]} continue
    set path [lindex $worst 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
    lappend rows [list $group $slack $total $failing $from $to]
  }
  return $rows
}

proc vt_counts {} {
  global vt_main vt_speed
  set main 0
  set speed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[string match *_ASAP7_75t_$vt_speed [$master getName]]} {
      incr speed
    } elseif {[string match *_ASAP7_75t_$vt_main [$master getName]]} {
      incr main
    }
  }
  return [list $main $speed]
}

# setup at the loaded corner: groups, worst paths, hold, area and the Vt mix
# OpenSTA's fanout check crashes on the finish stage's extracted parasitics (signal 11 in
# CheckFanouts::check), so that stage leaves fanout to sign-off's electrical check
proc report_stage {stage_dir label {fanout 1}} {
  global speed_share_limit
  define_regfile_groups
  set summary [open $stage_dir/timing_summary.txt w]
  puts $summary "$label: setup slack by path group (ps)"
  puts $summary [format "%-16s %10s %12s %8s  %s" group WNS TNS failing "worst path"]
  foreach row [group_slacks] {
    lassign $row group worst total failing from to
    puts $summary [format "%-16s %10.1f %12.1f %8d  %s -> %s" $group $worst $total $failing $from $to]
  }
  puts $summary ""
  puts $summary [format "hold: worst %.1f ps, total %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $summary [format "electrical: %d slew, %d capacitance, %s fanout violations" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [expr {$fanout ? [sta::max_fanout_violation_count] : "uncounted"}]]
  puts $summary [utilization_string]
  lassign [vt_counts] main speed
  set share [expr {double($speed) / max($main + $speed, 1)}]
  puts $summary [format "cells: %d main Vt, %d speed Vt (%.1f%%, limit %.0f%%)" $main $speed [expr {100 * $share}] [expr {100 * $speed_share_limit}]]
  close $summary

  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $stage_dir/timing_paths.txt
  report_checks -path_delay max -group_path_count 30 -format end -digits 1 >> $stage_dir/timing_paths.txt
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $stage_dir/timing_paths.txt
  if {$fanout} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
  } else {
    report_check_types -max_slew -max_capacitance -violators > $stage_dir/electrical.txt
  }
  puts [read [open $stage_dir/timing_summary.txt]]
  if {$share > $speed_share_limit} {
    error [format "speed Vt on %.1f%% of the cells, over the limit of %.0f%%" [expr {100 * $share}] [expr {100 * $speed_share_limit}]]
  }
}

# cells, taps and macros over the core, as sign-off counts it
proc utilization_string {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  return [format "utilization: %.1f%% of the core (%.0f um2 of %.0f um2)" [expr {100 * $area / [$core area]}] \
    [expr {$area / $square}] [expr {[$core area] / $square}]]
}

# Hold cells by the path they sit on: a chain of them is followed to its sinks and back to its
# source. Scan is a chain into a scan input, port a chain from an input port or to an output port,
# SRAM a chain into a macro; the rest are register paths inside the block.
proc hold_cell_classes {} {
  set block [ord::get_db_block]
  set classes [dict create port_input 0 port_output 0 scan 0 sram 0 register 0]
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set sinks {}
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        lappend sinks port
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^hold[0-9]+$} [$load getName]]} {
          lappend pending [[$load findITerm Y] getNet]
        } elseif {[[$load getMaster] isBlock]} {
          lappend sinks sram
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          lappend sinks scan
        } else {
          lappend sinks register
        }
      }
    }
    set source $inst
    while {[regexp {^hold[0-9]+$} [$source getName]]} {
      set driver [[[$source findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
    }
    set from_port 0
    set input_net [[$inst findITerm A] getNet]
    if {[regexp {^hold[0-9]+$} [$source getName]] || [regexp {^input[0-9]+$} [$source getName]]} {
      set from_port 1
    }
    while {$input_net ne "NULL" && [$input_net getFirstOutput] ne "NULL" \
        && [regexp {^hold[0-9]+$} [[[$input_net getFirstOutput] getInst] getName]]} {
      set input_net [[[[$input_net getFirstOutput] getInst] findITerm A] getNet]
    }
    if {$input_net ne "NULL" && [llength [$input_net getBTerms]]} {
      set from_port 1
    }
    if {$from_port} {
      set class port_input
    } elseif {"port" in $sinks} {
      set class port_output
    } elseif {"scan" in $sinks} {
      set class scan
    } elseif {"sram" in $sinks} {
      set class sram
    } else {
      set class register
    }
    dict incr classes $class
  }
  return $classes
}

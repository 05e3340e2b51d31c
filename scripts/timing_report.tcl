source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow report.tcl]

set report_corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : {SS FF}}]
set mode [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "func"}]
set interfaces {snd_* ft_in_* ft_out_* fb_* apb_* scan_in* rst_n presetn}

proc fail {message} {
  puts "TIMING REPORT FAIL: $message"
  exit 1
}

foreach name {DB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(DB)
set out_dir $::env(OUT)
set mode_constraints [dict create func $sdc_func shift $sdc_shift]
if {![dict exists $mode_constraints $mode]} {
  fail "MODE is $mode, not one of [join [dict keys $mode_constraints] {, }]"
}
set constraints [dict get $mode_constraints $mode]

# one openroad session for each corner, since a generated or divided clock's latency mixes the
# corners of a session that holds both
if {![info exists ::env(TIMING_REPORT_CORNER)]} {
  if {![file isfile $database] || ![file readable $database]} {
    fail "cannot read the database $database"
  }

  # a folder of a SPEF for each corner, named CORNER.spef or DESIGN_CORNER.spef, or one file for all
  set spef_files {}
  if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    set spef_path $::env(SPEF_DIR)
    set single [glob -nocomplain -types f -directory $spef_path *.spef]
    foreach corner $report_corners {
      if {[file isfile $spef_path]} {
        dict set spef_files $corner $spef_path
      } elseif {[file isfile $spef_path/$corner.spef]} {
        dict set spef_files $corner $spef_path/$corner.spef
      } elseif {[file isfile $spef_path/${design}_$corner.spef]} {
        dict set spef_files $corner $spef_path/${design}_$corner.spef
      } elseif {[llength $single] == 1 && [file rootname [file tail [lindex $single 0]]] ni $report_corners} {
        dict set spef_files $corner [lindex $single 0]
      } else {
        fail "no $corner.spef in $spef_path, which must hold one file for each corner or a single one for all"
      }
    }
  }

  file mkdir $out_dir
  file delete $out_dir/summary.txt
  set parallel [expr {[info exists ::env(SESSIONS)] && $::env(SESSIONS) ne "" ? $::env(SESSIONS) : [llength $report_corners]}]
  set parallel [expr {max(1, min($parallel, [llength $report_corners]))}]
  set session_threads [expr {max(1, [thread_count] / $parallel)}]
  set ended {}
  set running {}
  foreach corner [concat $report_corners [lrepeat $parallel {}]] {
    if {[llength $running] == $parallel || ($corner eq "" && [llength $running])} {
      set running [lassign $running first]
      lassign $first done session
      dict set ended $done [catch {close $session}]
    }
    if {$corner eq ""} continue
    file delete $out_dir/timing_$corner.txt $out_dir/summary_$corner.txt $out_dir/constraints_$corner.sdc
    set ::env(TIMING_REPORT_CORNER) $corner
    set ::env(TIMING_REPORT_SPEF) [expr {[dict exists $spef_files $corner] ? [dict get $spef_files $corner] : ""}]
    # the pipe is opened for writing, since the session's output goes to its log; closing it waits
    # for the session and raises its failure
    lappend running [list $corner [open |[list openroad -no_init -no_splash -exit -threads $session_threads \
      [info script] >& $out_dir/timing_$corner.log] w]]
  }

  set failed {}
  dict for {corner status} $ended {
    if {!$status} continue
    set log [open $out_dir/timing_$corner.log]
    set causes {}
    foreach line [split [read $log] \n] {
      if {[regexp {^TIMING REPORT FAIL: (.*)} $line -> cause] || [regexp {^(Error: .*|\[ERROR .*)} $line -> cause]} {
        lappend causes $cause
      }
    }
    close $log
    if {![llength $causes]} {
      set causes [list "the session ended abnormally"]
    }
    lappend failed "$corner: [join $causes {; }] (log: $out_dir/timing_$corner.log)"
  }
  if {[llength $failed]} {
    fail [join $failed "\n  "]
  }

  set summary [open $out_dir/summary.txt w]
  puts $summary "$design, $mode mode, $database\n"
  foreach corner $report_corners {
    set part [open $out_dir/summary_$corner.txt]
    puts -nonewline $summary [read $part]
    close $part
    file delete $out_dir/summary_$corner.txt
  }
  close $summary
  set summary [open $out_dir/summary.txt]
  puts -nonewline [read $summary]
  close $summary
  exit 0
}

set corner $::env(TIMING_REPORT_CORNER)
set spef $::env(TIMING_REPORT_SPEF)
set report_file $out_dir/timing_$corner.txt
set summary_file $out_dir/summary_$corner.txt
set failures {}

proc note {text} {
  set file [open $::report_file a]
  puts $file $text
  close $file
}

# a section that can't be made is written as such and fails the run at its end
proc missing {text} {
  lappend ::failures $text
  note "cannot be made: $text"
}

suppress_message STA 1212
if {[catch {read_db $database} message]} {
  fail "cannot read the database $database: $message"
}
set libs [concat [liberty_files $corner [list $vt_main $vt_speed $vt_slow]] [macro_liberty_files]]

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, under the
# condition on the gate's clock arc, so shift mode reads copies of the sequential views without it
if {$mode eq "shift"} {
  set lib_copies $out_dir/liberty_$corner
  file mkdir $lib_copies
  set changed 0
  set libs [lmap lib $libs {
    if {![string match *_SEQ_* [file tail $lib]]} {
      set lib
    } else {
      set input [open $lib]
      set text [read $input]
      close $input
      incr changed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
      set copy $lib_copies/[file tail $lib]
      set output [open $copy w]
      puts -nonewline $output $text
      close $output
      set copy
    }
  }]
  if {!$changed} {
    fail "no clock gate arc with a test-enable condition in the $corner sequential views"
  }
}
foreach lib $libs {
  read_liberty $lib
}
set block [ord::get_db_block]

# every master with a logic function needs a timing view at this corner
set unviewed {}
foreach master_name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
  if {![llength [get_lib_cells -quiet */$master_name]]} {
    lappend unviewed $master_name
  }
}
if {[llength $unviewed]} {
  fail "no $corner timing view for [join $unviewed {, }]"
}

# registers, macros aside, as the clock-arrival measurement counts them
set register_clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend register_clock_pins $pin
  }
}
if {![llength $register_clock_pins]} {
  fail "the database holds no register"
}

# the tree is taken as built when most registers take their clock from a buffer or an inverter,
# where placement leaves them on the clock port or a clock gate
set buffered 0
set driver_kinds {}
foreach pin $register_clock_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {![dict exists $driver_kinds $net]} {
    set kind other
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
      if {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        set kind buffer
      }
    }
    dict set driver_kinds $net $kind
  }
  if {[dict get $driver_kinds $net] eq "buffer"} {
    incr buffered
  }
}
set tree_built [expr {2 * $buffered >= [llength $register_clock_pins]}]
if {$tree_built} {
  set ::clock_tree_built 1
  set clock_word propagated
  set clock_state "propagated through the clock tree ($buffered of [llength $register_clock_pins] register clock pins on buffers)"
} else {
  set clock_word ideal
  set clock_state "ideal, since the database has no clock tree ($buffered of [llength $register_clock_pins] register clock pins on buffers)"
}

# parasitics; estimates take the clock wires on the clock layer, as the flow does, where the
# platform's own clock figures are those of a far more resistive wire
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set guided 1
    break
  }
}
proc load_parasitics {} {
  global spef guided
  if {$spef ne ""} {
    set header [open $spef]
    set divider /
    while {[gets $header line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $header

    # names in the SPEF use its own divider
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
  } elseif {$guided} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
if {$spef ne ""} {
  set parasitics_state "read from $spef"
} elseif {$guided} {
  set parasitics_state "estimated from the global routing guides"
} else {
  set parasitics_state "estimated from placement"
}

# the SDC's port budgets measure the mean clock arrival with the parasitics loaded, and the timer
# keeps each net's reduced model through a later set_load, so the parasitics go in on both sides
load_parasitics
read_sdc $constraints
load_parasitics

# the constraints as the timer holds them, ahead of the report's own path groups
write_sdc -no_timestamp -digits 3 $out_dir/constraints_$corner.sdc

set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
define_regfile_groups

# every loaded net must be in the SPEF; unread inputs have no net to annotate
proc has_load {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
    return [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
  }
  set net [[$block findITerm $name] getNet]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  set unannotated {}
  set partial 0
  foreach line $annotation {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} break
    if {[regexp {^ (\S+)$} $line -> name] && [has_load $name]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] || $partial} {
    fail "$spef leaves [llength $unannotated] loaded nets unannotated and $partial in part ([join [lrange $unannotated 0 4] {, }])"
  }
}

set file [open $report_file w]
puts $file "$design timing at $corner, $mode mode"
puts $file ""
puts $file "database     $database"
puts $file "constraints  $constraints"
puts $file "clocks       $clock_state"
puts $file "parasitics   $parasitics_state"
close $file
set summary_rows {}
set timed {}

# path groups
note "\nPath groups (ps)\n"
note [format "%-16s %-6s %10s %12s %8s  %s" group check WNS TNS failing "worst path"]
set clock_names [lmap clock [all_clocks] {get_name $clock}]
# the register-file groups and the feedthrough segments are functional paths, so only functional
# mode requires them
set required $clock_names
if {$mode eq "func"} {
  lappend required regfile_read regfile_bypass regfile_write
}
set groups {regfile_read regfile_bypass regfile_write}
foreach group [lsort [sta::path_group_names]] {
  if {$group ni $groups} {
    lappend groups $group
  }
}
foreach group $groups {
  set worst_of_group {}
  foreach check {setup hold} side {max min} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
    if {![llength $worst]} {
      if {$group in $required} {
        missing "$group has no $check path"
      } else {
        note [format "%-16s %-6s %10s" $group $check "no path"]
      }
      lappend worst_of_group -
      continue
    }
    set path [lindex $worst 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
    note [format "%-16s %-6s %10.1f %12.1f %8d  %s -> %s" $group $check $slack $total $failing $from $to]
    lappend worst_of_group [format %.1f $slack]
    lappend timed [list $group $side]
  }
  if {$worst_of_group ne {- -}} {
    lappend summary_rows [list $group {*}$worst_of_group]
  }
}

# Feedthrough segments: the input ports to the first stage, the first stage to the second (out_data
# and out_valid) and to the second stage's clock gate, and the second stage to the output ports.
# The ends are data pins, since the scan chains also run from one stage into the other.
set segments [dict create \
  ft_input [list [get_ports {ft_in_data* ft_in_valid}] [get_pins u_feedthrough.stage1_*/D]] \
  ft_stages [list [get_cells u_feedthrough.stage1_*] [concat [get_pins u_feedthrough.out_*/D] [get_pins u_feedthrough.u_stage2_gate.*/ENA]]] \
  ft_output [list [get_cells u_feedthrough.out_*] [get_ports {ft_out_data* ft_out_valid}]]]
note "\nFeedthrough segments (ps)\n"
note [format "%-16s %-6s %10s %8s  %s" segment check WNS ends "worst path"]
foreach {segment ends} $segments {
  lassign $ends from_points to_points
  if {![llength $from_points] || ![llength $to_points]} {
    missing "$segment has no start or end point in the netlist"
    continue
  }
  set worst_of_segment {}
  foreach check {setup hold} side {max min} {
    set worst {}
    foreach path [find_timing_paths -from $from_points -to $to_points -path_delay $side -group_path_count 1 -sort_by_slack] {
      if {![llength $worst] || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {![llength $worst]} {
      if {$mode eq "func"} {
        missing "$segment has no $check path"
      } else {
        note [format "%-16s %-6s %10s" $segment $check "no path"]
      }
      lappend worst_of_segment -
      continue
    }
    note [format "%-16s %-6s %10.1f %8d  %s -> %s" $segment $check [get_property $worst slack] [llength $to_points] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    lappend worst_of_segment [format %.1f [get_property $worst slack]]
    lappend timed [list $segment $side]
  }
  if {$worst_of_segment ne {- -}} {
    lappend summary_rows [list $segment {*}$worst_of_segment]
  }
}

# clock arrival of a register: the active (rising) edge, midway between early and late, without
# the clock's edge time. An ideal clock arrives at its edge.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
      return {}
    }
    if {$kind eq "ideal"} {
      return [list $clock 0.0]
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
  }
  return [list $clock [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]]
}

set arrivals {}
set unclocked 0
foreach pin $register_clock_pins {
  set found [clock_arrival $pin]
  if {![llength $found]} {
    incr unclocked
    continue
  }
  dict set arrivals [get_full_name [$pin instance]] $found
}
note "\nRegister clock arrival (ps)\n"
if {$unclocked} {
  note "$unclocked register clock pins have no clock"
}
set means {}
note [format "%-8s %10s %10s %10s %10s" clock registers mean earliest latest]
foreach clock $clock_names {
  set times [lmap {name found} $arrivals {expr {[lindex $found 0] eq $clock ? [lindex $found 1] : [continue]}}]
  if {![llength $times]} {
    missing "$clock reaches no register"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  note [format "%-8s %10d %10.1f %10.1f %10.1f" $clock [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# registers at the ports: the first ones that inputs reach and the last ones that drive outputs
note "\nPort registers (ps), limit the larger of 5% of the period and 30 ps from the mean\n"
note [format "%-9s %-7s %-6s %9s %9s %9s %8s %10s %7s" interface side clock registers earliest latest spread "from mean" limit]
set port_skew {}
set port_registers {}
foreach interface $interfaces {
  set ports [get_ports -quiet $interface]
  if {![llength $ports]} {
    missing "no port matches $interface"
    continue
  }
  set inputs [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
  set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
  foreach side {input output} group [list $inputs $outputs] {
    if {![llength $group]} continue
    if {$side eq "input"} {
      set pins [get_fanout -from $group -flat -endpoints_only]
    } else {
      set pins [get_fanin -to $group -flat -startpoints_only]
    }
    set by_clock {}
    foreach name [lsort -unique [lmap pin $pins {expr {[$pin is_top_level_port] ? [continue] : [get_full_name [$pin instance]]}}]] {
      if {[dict exists $arrivals $name]} {
        lassign [dict get $arrivals $name] clock time
        dict lappend by_clock $clock $time
        dict set port_registers $clock $name $time
      }
    }
    if {![dict size $by_clock]} {
      missing "the $side ports of $interface reach no register"
      continue
    }
    dict for {clock times} $by_clock {
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      set mean [dict get $means $clock]
      set apart [expr {max(abs($earliest - $mean), abs($latest - $mean))}]
      set limit [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
      note [format "%-9s %-7s %-6s %9d %9.1f %9.1f %8.1f %10.1f %7.1f%s" $interface $side $clock [llength $times] \
        $earliest $latest [expr {$latest - $earliest}] $apart $limit [expr {$apart > $limit ? "  over" : ""}]]
      if {![dict exists $port_skew $clock] || $apart > [lindex [dict get $port_skew $clock] 0]} {
        dict set port_skew $clock [list $apart $limit "$interface $side"]
      }
    }
  }
}

# Vt mix of the standard cells and the core's utilization by cells, taps and macros
set flavours {R 0 L 0 SL 0 SRAM 0}
set areas {cells 0.0 taps 0.0 macros 0.0}
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $square}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
      missing "[$master getName] is of no known Vt flavour"
      continue
    }
    dict incr flavours $flavour
  }
}
set cell_count [tcl::mathop::+ {*}[dict values $flavours]]
set speed_share [expr {double([dict get $flavours SL]) / max($cell_count, 1)}]
note "\nVt mix\n"
note [format "%-8s %8s %8s" flavour cells share]
dict for {flavour count} $flavours {
  note [format "%-8s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / max($cell_count, 1)}]]
}
note [format "SLVT on %.1f%% of %d standard cells, limit %.0f%%%s" [expr {100 * $speed_share}] $cell_count \
  [expr {100 * $speed_share_limit}] [expr {$speed_share > $speed_share_limit ? ", over" : ""}]]

set core_area [expr {[[$block getCoreArea] area] / $square}]
set used [tcl::mathop::+ {*}[dict values $areas]]
note "\nUtilization (um2)\n"
dict for {kind area} $areas {
  note [format "%-8s %10.0f %7.1f%%" $kind $area [expr {100 * $area / $core_area}]]
}
note [format "%-8s %10.0f %7.1f%% of a core of %.0f um2" total $used [expr {100 * $used / $core_area}] $core_area]

# electrical limits of the Liberty and the SDC. The counts crash the timer unless a report of the
# same checks has run first.
note "\nElectrical violations\n"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report_file
set violations [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
note [format "slew %d, capacitance %d, fanout %d" {*}$violations]

# worst path of each group and check
note "\nWorst paths"
foreach entry $timed {
  lassign $entry group side
  if {[dict exists $segments $group]} {
    lassign [dict get $segments $group] from_points to_points
    note "\n$group, [expr {$side eq "max" ? "setup" : "hold"}]"
    report_checks -from $from_points -to $to_points -path_delay $side -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 >> $report_file
  } else {
    report_checks -path_group [list $group] -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} \
      -digits 1 >> $report_file
  }
}

# summary rows
set file [open $summary_file w]
puts $file "$corner: $clock_word clocks, parasitics $parasitics_state"
puts $file [format "  %-22s %10s %10s" "path group (ps)" setup hold]
foreach row $summary_rows {
  puts $file [format "  %-22s %10s %10s" {*}$row]
}
dict for {clock found} $port_skew {
  lassign $found apart limit where
  if {$tree_built} {
    puts $file [format "  %-22s %10.1f of %.0f (%s)%s" "port skew $clock (ps)" $apart $limit $where [expr {$apart > $limit ? ", over" : ""}]]
  } else {
    puts $file [format "  %-22s %10s" "port skew $clock" ideal]
  }
}
dict for {clock registers} $port_registers {
  set times [dict values $registers]
  puts $file [format "  %-22s mean %.1f of %d registers, port registers %.1f to %.1f (%d)" "insertion $clock (ps)" \
    [dict get $means $clock] [llength [lmap {name found} $arrivals {expr {[lindex $found 0] eq $clock ? 1 : [continue]}}]] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}
puts $file [format "  %-22s %d slew, %d capacitance, %d fanout" electrical {*}$violations]
puts $file [format "  %-22s %.1f%% of %d cells, limit %.0f%%" SLVT [expr {100 * $speed_share}] $cell_count [expr {100 * $speed_share_limit}]]
puts $file [format "  %-22s %.1f%%" utilization [expr {100 * $used / $core_area}]]
puts $file ""
close $file

if {[llength $failures]} {
  file delete $summary_file
  fail [join $failures "; "]
}

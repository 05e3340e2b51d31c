# The tree builder leaves the ungated registers about 100 ps ahead of the gated branches, and
# every path across that gap needs hold buffers. Each leaf net well below the registers' mean
# arrival gets delay buffers ahead of its driver, and each leaf well above it moves its driver
# up one level, until the leaves sit within the limits of the first round's mean.
proc leaf_driver_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^BUF} $master]} {
    return [$inst findITerm A]
  }
  if {[regexp {^ICG} $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

proc leaf_arrivals {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set leaves [dict create]
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves $net [sta::time_sta_ui [dict get $corners $corner]]
  }
  set found {}
  dict for {net times} $leaves {
    lappend found $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]
  }
  return [list [sta::time_sta_ui [dict get $means $corner]] $found]
}

proc balance_clock_leaves {clock corner early_limit late_limit step rounds delay_cell} {
  set inserted 0
  set raised 0
  set target ""
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [leaf_arrivals $clock $corner] mean leaves
    if {$target eq ""} {
      set target $mean
    }
    set early {}
    set late {}
    foreach {net arrival count} $leaves {
      set input [leaf_driver_input $net]
      if {$input eq ""} continue
      if {$arrival < $target - $early_limit} {
        lappend early $input [expr {max(1, int(($target - $arrival) / $step))}]
      } elseif {$arrival > $target + $late_limit} {
        # only within a run of buffers, never across a clock gate
        set parent_input [leaf_driver_input [$input getNet]]
        if {$parent_input eq "" || ![regexp {^BUF} [[[$parent_input getInst] getMaster] getName]]} continue
        lappend late $input [$parent_input getNet]
      }
    }

    # insertions first, then the moves, which the estimator sees only at its next full update
    foreach {input stages} $early {
      for {set stage 0} {$stage < $stages} {incr stage} {
        set name leaf_clock_delay_[incr inserted]
        set parent [[$input getNet] getName]
        set load [[$input getInst] getName]/[[$input getMTerm] getName]
        insert_buffer -buffer_cell $delay_cell -net $parent -load_pins [list $load] -buffer_name $name -net_name ${name}_net
      }
    }
    foreach {input grandparent} $late {
      $input disconnect
      $input connect $grandparent
      incr raised
    }
    set early [expr {[llength $early] / 2}]
    set late [expr {[llength $late] / 2}]
    puts [format "leaf clocks, round %d: mean %.1f ps, target %.1f ps, %d early and %d late leaves" $round $mean $target $early $late]
    if {!$early && !$late} break
  }
  estimate_parasitics -placement
  lassign [leaf_arrivals $clock $corner] mean leaves
  set low ""
  set high ""
  foreach {net arrival count} $leaves {
    set low [expr {$low eq "" ? $arrival : min($low, $arrival)}]
    set high [expr {$high eq "" ? $arrival : max($high, $arrival)}]
  }
  puts [format "leaf clocks: %d delay buffers, %d drivers raised, leaves %.1f to %.1f ps, mean %.1f ps" \
    $inserted $raised $low $high $mean]
}

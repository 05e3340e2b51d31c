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

# {net mean arrival count inputs_only} for each leaf; inputs_only where every register on the leaf
# is named in input_names
proc leaf_arrivals {clock corner {input_names {}}} {
  lassign [::clock_arrival::measure $clock] name pins means
  set leaves [dict create]
  set mixed [dict create]
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves $net [sta::time_sta_ui [dict get $corners $corner]]
    if {![dict exists $input_names [sta::get_full_name $pin]]} {
      dict set mixed $net 1
    }
  }
  set found {}
  dict for {net times} $leaves {
    lappend found $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] \
      [expr {![dict exists $mixed $net]}]
  }
  return [list [sta::time_sta_ui [dict get $means $corner]] $found]
}

# Leaves of input registers alone are held to input_window (ps from the mean) instead.
proc balance_clock_leaves {clock corner early_limit late_limit step rounds delay_cell {input_names {}} {input_window {}}} {
  set inserted 0
  set raised 0
  set target ""
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [leaf_arrivals $clock $corner $input_names] mean leaves
    if {$target eq ""} {
      set target $mean
    }
    set early {}
    set late {}
    foreach {net arrival count inputs_only} $leaves {
      set input [leaf_driver_input $net]
      if {$input eq ""} continue
      set low [expr {$target - $early_limit}]
      set high [expr {$target + $late_limit}]
      set aim $target
      if {$inputs_only && [llength $input_window]} {
        set low [expr {$target + [lindex $input_window 0]}]
        set high [expr {$target + [lindex $input_window 1]}]
        set aim [expr {($low + $high) / 2}]
      }
      if {$arrival < $low} {
        lappend early $input [expr {max(1, int(($aim - $arrival) / $step))}]
      } elseif {$arrival > $high} {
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
  foreach {net arrival count inputs_only} $leaves {
    set low [expr {$low eq "" ? $arrival : min($low, $arrival)}]
    set high [expr {$high eq "" ? $arrival : max($high, $arrival)}]
  }
  puts [format "leaf clocks: %d delay buffers, %d drivers raised, leaves %.1f to %.1f ps, mean %.1f ps" \
    $inserted $raised $low $high $mean]
}

# The builder sometimes clusters registers from both sides of a macro into one leaf, and its long
# wire then gives a slow clock edge (112 ps at TT on the store's write registers, against 60). Such
# a leaf is cut at the widest gap between its registers, and the far part gets a buffer of the same
# kind, fed from the leaf driver's own input net.
proc box_centre_um {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc split_wide_leaves {span_limit rounds} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set wide 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![regexp {^BUF} [$master getName]]} continue
      set net [[$inst findITerm Y] getNet]
      set parent [[$inst findITerm A] getNet]
      if {$net eq "NULL" || $parent eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
        if {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
          set sinks {}
          break
        }
        lassign [box_centre_um [[$iterm getInst] getBBox]] x y
        lappend sinks [list $iterm $x $y]
      }
      if {[llength $sinks] < 2} continue
      set x_span [expr {[lindex [lsort -real -index 1 $sinks] end 1] - [lindex [lsort -real -index 1 $sinks] 0 1]}]
      set y_span [expr {[lindex [lsort -real -index 2 $sinks] end 2] - [lindex [lsort -real -index 2 $sinks] 0 2]}]
      if {max($x_span, $y_span) <= $span_limit} continue
      incr wide

      # cut at the widest gap along the longer side
      set axis [expr {$x_span >= $y_span ? 1 : 2}]
      set sorted [lsort -real -index $axis $sinks]
      set cut 1
      set widest 0.0
      for {set k 1} {$k < [llength $sorted]} {incr k} {
        set gap [expr {[lindex $sorted $k $axis] - [lindex $sorted [expr {$k - 1}] $axis]}]
        if {$gap > $widest} {
          set widest $gap
          set cut $k
        }
      }
      set groups [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]

      # the part farther from the driver moves
      lassign [box_centre_um [$inst getBBox]] driver_x driver_y
      set far ""
      set far_distance -1.0
      foreach group $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $group {
          set sum_x [expr {$sum_x + [lindex $sink 1]}]
          set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
        if {$distance > $far_distance} {
          set far_distance $distance
          set far [list $group $centre_x $centre_y]
        }
      }
      lassign $far group centre_x centre_y

      set name leaf_split_[incr added]
      set buffer [odb::dbInst_create $block $master $name]
      set buffer_net [odb::dbNet_create $block ${name}_net]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $buffer_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $buffer_net
      }
      $buffer setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
      $buffer setPlacementStatus PLACED
    }
    puts [format "wide leaves, round %d: %d over %.0f um" $round $wide $span_limit]
    if {!$wide} break
  }
  puts "wide leaves: $added buffers added"
}

# The builder can leave a tree buffer far from the loads that it drives: one BUFx12f east of the
# channel store drove the leaves of the west feedthrough strip over 60 um of wire, and those input
# registers came 46 ps late at FF (run r24). Such a buffer moves to the centre of its loads, unless
# that centre lies on a macro.
proc centre_clock_buffers {distance_limit} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^BUF} [$master getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
      lassign [box_centre_um [[$iterm getInst] getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
    if {!$loads} continue
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    lassign [box_centre_um [$inst getBBox]] x y
    if {abs($centre_x - $x) + abs($centre_y - $y) <= $distance_limit} continue
    set on_macro 0
    foreach box $macros {
      if {$centre_x * $dbu >= [$box xMin] && $centre_x * $dbu <= [$box xMax] \
          && $centre_y * $dbu >= [$box yMin] && $centre_y * $dbu <= [$box yMax]} {
        set on_macro 1
      }
    }
    if {$on_macro} continue
    $inst setLocation [expr {round($centre_x * $dbu - [$master getWidth] / 2)}] \
      [expr {round($centre_y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "clock buffers: $moved moved to the centre of their loads"
}

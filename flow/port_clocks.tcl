# port registers of clk: flops that a clk input port reaches through logic alone, or that reach a clk
# output; side is input, output or both
proc port_register_clock_pins {{side both}} {
  set pins {}
  # the core's scan ports and its reset are timed on clk in functional mode too; chain 15 is on pclk
  set scan_inputs {}
  set scan_outputs {}
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
  }
  if {$side ne "output"} {
    set inputs [get_ports [concat {snd_* ft_in_* fb_tready rst_n} $scan_inputs]]
    foreach endpoint [get_fanout -from $inputs -endpoints_only -flat] {
      set inst [get_cells -quiet -of_objects $endpoint]
      if {![llength $inst]} continue
      # a clock gate's enable is an endpoint too, but its registers, not the gate, must meet the mean
      if {[string match ICG* [get_property $inst ref_name]]} continue
      set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
      if {[llength $clock_pin]} {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  if {$side ne "input"} {
    set outputs [get_ports [concat {snd_tready ft_out_* fb_tdata* fb_tvalid fb_tlast} $scan_outputs]]
    foreach startpoint [get_fanin -to $outputs -startpoints_only -flat] {
      # input ports that reach an output through logic start paths too
      if {[string first / [get_full_name $startpoint]] < 0} continue
      set inst [get_cells -quiet -of_objects $startpoint]
      if {![llength $inst]} continue
      set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
      if {[llength $clock_pin]} {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $pins]
}

# names of the clock pins of registers that take an input port and drive no output
proc input_register_names {} {
  set outputs [dict create]
  foreach pin [port_register_clock_pins output] {
    dict set outputs [get_full_name $pin] 1
  }
  set names [dict create]
  foreach pin [port_register_clock_pins input] {
    if {![dict exists $outputs [get_full_name $pin]]} {
      dict set names [get_full_name $pin] 1
    }
  }
  return $names
}

# the rising arrival at SS, midway between early and late, measured as the constraints' own
# at_mean_arrival measures it
proc clock_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals clk SS]]
}

# Port budgets count from the mean clock arrival, and sign-off holds port registers to within
# 50 ps of it at every corner. Input registers sit in the early part of that window (input_window,
# ps from the mean) and the rest within the two limits. A register that is early gets a delay
# buffer on its clock, and one that is late moves up to the input of its leaf buffer. After the
# tree, estimate is 1 and the wires are estimated from placement each round; on the routed
# database it is 0, the extracted wires stand, and the clock nets that change are kept in
# ::port_clock_nets for routing.
#
# Each early register gets the number of buffers that brings it nearest the centre of its window,
# and the registers of one net that need different numbers get chains of their own. A late register
# moves up a level only where the arrival at its leaf buffer's input lies within its window. In run
# r26 one count served a whole net and moves overshot, and the last rounds alternated between two
# states that both left registers outside the window.
set ::port_clock_nets {}

proc align_port_registers {early_limit late_limit input_window rounds delay_cell estimate prefix} {
  global port_delay_step port_raise_reach
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inserted 0
  set raised 0
  set input_names [input_register_names]
  lassign $input_window input_low input_high
  for {set round 0} {$round < $rounds} {incr round} {
    if {$estimate} {
      estimate_parasitics -placement
    }
    # the windows stand about the first round's mean: port budgets count from the mean of the port
    # registers themselves, so each round's buffers moved it, by 6.5 ps in one round, and left
    # registers that had been in their window late
    set now [mean_clock_arrival clk SS]
    if {$round == 0} {
      set mean $now
    }
    set early [dict create]
    set late {}
    set windows [dict create]
    foreach pin [port_register_clock_pins] {
      set arrival [clock_arrival $pin]
      set low [expr {$mean - $early_limit}]
      set high [expr {$mean + $late_limit}]
      if {[dict exists $input_names [get_full_name $pin]]} {
        set low [expr {$mean + $input_low}]
        set high [expr {$mean + $input_high}]
      }
      dict set windows [get_full_name $pin] [list $low $high]
      if {$arrival < $low} {
        # buffers that bring the register nearest the centre of its window, at least one
        set stages [expr {max(1, int(round(((($low + $high) / 2.0) - $arrival) / $port_delay_step)))}]
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend early [list $net $stages] [get_full_name $pin]
      } elseif {$arrival > $high} {
        lappend late $pin
      }
    }
    puts [format "round %d: mean %.1f ps (windows about %.1f ps), %d early groups, %d late registers" $round $now $mean [dict size $early] [llength $late]]
    if {![dict size $early] && ![llength $late]} break

    # one chain for each net and count
    dict for {group pins} $early {
      lassign $group net stages
      for {set stage 0} {$stage < $stages} {incr stage} {
        set name ${prefix}_[incr inserted]
        insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pins -buffer_name $name -net_name ${name}_net
        set net [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
      }
    }

    # a register moves to the input of its leaf buffer only where a buffer drives that net too;
    # behind a clock gate, the gate's own clock moves up a level instead
    set moved 0
    set gates_moved [dict create]
    foreach pin $late {
      set iterm [sta::sta_to_db_pin $pin]
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set gate ""
      if {[regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set parent [[[$driver getInst] findITerm A] getNet]
        set parent_driver [$parent getFirstOutput]
        if {$parent_driver eq "NULL"} continue
        set parent_master [[[$parent_driver getInst] getMaster] getName]
        if {[regexp {^BUF} $parent_master]} {
          # the arrival at the leaf buffer's input is the register's once it moves there
          set buffer_input [get_pins [[$driver getInst] getName]/A]
          if {[clock_arrival $buffer_input] < [lindex [dict get $windows [get_full_name $pin]] 0]} continue
          lassign [[$iterm getInst] getLocation] register_x register_y
          lassign [[$parent_driver getInst] getLocation] parent_x parent_y
          set reach [expr {double(abs($register_x - $parent_x) + abs($register_y - $parent_y)) / $dbu}]
          if {$reach > $port_raise_reach} continue
          lappend ::port_clock_nets [$iterm getNet] $parent
          $iterm disconnect
          $iterm connect $parent
          incr raised
          incr moved
          continue
        }
        if {[regexp {^ICG} $parent_master]} {
          set gate [$parent_driver getInst]
        }
      } elseif {[regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
      if {$gate eq "" || [dict exists $gates_moved [$gate getName]]} continue
      dict set gates_moved [$gate getName] 1
      set gate_clock [$gate findITerm CLK]
      set feeder [[$gate_clock getNet] getFirstOutput]
      if {$feeder eq "NULL" || ![regexp {^BUF} [[[$feeder getInst] getMaster] getName]]} continue
      lappend ::port_clock_nets [$gate_clock getNet] [[[$feeder getInst] findITerm A] getNet]
      $gate_clock disconnect
      $gate_clock connect [[[$feeder getInst] findITerm A] getNet]
      incr raised
      incr moved
    }
    if {![dict size $early] && !$moved} break
  }
  puts "port registers: $inserted clock delay buffers, $raised registers moved up one tree level"
  if {$estimate} {
    estimate_parasitics -placement
  }
  report_port_registers SS
}

# spread of the input registers and of the rest about the mean, at one corner
proc report_port_registers {corner} {
  set mean [mean_clock_arrival clk $corner]
  set input_names [input_register_names]
  set spread [dict create input {} other {}]
  foreach pin [port_register_clock_pins] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set offset [expr {[sta::time_sta_ui [dict get $arrivals clk $corner]] - $mean}]
    dict lappend spread [expr {[dict exists $input_names [get_full_name $pin]] ? "input" : "other"}] $offset
  }
  foreach side {input other} {
    set offsets [dict get $spread $side]
    if {![llength $offsets]} continue
    puts [format "port registers at %s, %s: %d from %+.1f to %+.1f ps about the mean of %.1f ps" $corner $side \
      [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
  }
}

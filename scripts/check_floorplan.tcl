source [file join [file dirname [info script]] .. flow config.tcl]

set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$scan_dir/scan.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$place_dir/place.odb"}]
set chain_file [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "$place_dir/scan_chains.tsv"}]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc open_block {file} {
  if {![file exists $file]} {
    error "missing $file"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  return [$database getChip]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# utilization of the scan netlist at floorplan: cells and macros, taps aside
set block [[open_block $floorplan_odb] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set used [expr {$area / ($core_width * $core_height)}]
puts [format "floorplan: %.1f%% of a %.2f x %.2f um core" [expr {100 * $used}] $core_width $core_height]
if {abs($used - $utilization) > 0.015} {
  fail [format "utilization at floorplan is %.1f%%, planned %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}]]
}
if {abs($core_width / $core_height - $aspect_ratio) > 0.03} {
  fail [format "core is %.3f wide to 1 tall, planned %.2f" [expr {$core_width / $core_height}] $aspect_ratio]
}

# placed design
set block [[open_block $placed_odb] getBlock]
set tech [[$block getDataBase] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

# macros: channel store along the south edge, FIFO against the north-east, each pair facing its channel
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set store [macros_of $block fakeram7_256x256]
set fifo [macros_of $block fakeram_256x64]
if {[llength $store] != 4 || [llength $fifo] != 4} {
  fail "expected four macros of each kind, found [llength $store] and [llength $fifo]"
}
foreach group [list $store $fifo] edge {south north} {
  set previous ""
  foreach inst $group orientation {MY R0 MY R0} {
    if {$inst eq ""} continue
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      fail "[$inst getName] is [$inst getOrient], planned $orientation"
    }
    if {$edge eq "south" && [$box yMin] != [$core yMin]} {
      fail "[$inst getName] is not on the south edge of the core"
    }
    if {$edge eq "north" && ([$core yMax] - [$box yMax] > 0.05 * $dbu || [$box xMin] < [$core xMin] + [$core dx] / 2)} {
      fail "[$inst getName] is not in the north-east corner of the core"
    }
    if {$previous ne "" && [[$previous getBBox] xMax] >= [$box xMin]} {
      fail "[$inst getName] is not east of [$previous getName]"
    }
    set previous $inst
  }
}

# keep-out around every macro
set halo [expr {round($macro_halo * $dbu)}]
set boxes {}
foreach inst [concat $store $fifo] {
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $boxes {
    lassign $keepout name left bottom right top
    if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies inside the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside macro keep-outs"
}

# register file under the sparser straps: nine in ten of its entries inside the planned region
lassign $regfile_region fraction_left fraction_bottom fraction_right fraction_top
set entries 0
set inside 0
foreach inst [$block getInsts] {
  if {![string match $regfile_entries [$inst getName]]} continue
  incr entries
  lassign [$inst getLocation] x y
  set x [expr {double($x - [$core xMin]) / [$core dx]}]
  set y [expr {double($y - [$core yMin]) / [$core dy]}]
  if {$x >= $fraction_left && $x <= $fraction_right && $y >= $fraction_bottom && $y <= $fraction_top} {
    incr inside
  }
}
if {!$entries} {
  fail "no cell matches the register-file entries $regfile_entries"
} elseif {$inside < 0.9 * $entries} {
  fail "$inside of $entries register-file entries lie in the region of sparser straps"
}

# pins: each on its edge, on a signal layer, and the feedthrough bit for bit across the south band
proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set sides {
  snd_* west ft_in_* west ft_out_* east fb_* north apb_* north pclk north presetn north
  clk south rst_n south scan_* south
}
set store_bottom [[[lindex $store 0] getBBox] yMin]
set store_top [[[lindex $store 0] getBBox] yMax]
set heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    fail "port $name has no pin"
    continue
  }
  set planned ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set planned $side
      break
    }
  }
  set edge [pin_edge $bterm]
  if {$edge ne $planned} {
    fail "port $name is on the $edge edge, planned $planned"
  }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $max_signal_layer] getRoutingLevel]} {
      fail "port $name is on [[$box getTechLayer] getName], above $max_signal_layer"
    }
  }
  if {[regexp {^ft_(in|out)_(.*)$} $name -> direction bit]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    dict set heights $bit $direction [$box yMin]
    if {[$box yMin] < $store_bottom || [$box yMax] > $store_top} {
      fail "port $name lies outside the south band"
    }
  }
}
set previous -1
foreach bit [lsort -dictionary [dict keys $heights]] {
  if {![dict exists $heights $bit in] || ![dict exists $heights $bit out]} {
    fail "feedthrough bit $bit lacks a pin on one side"
    continue
  }
  if {[dict get $heights $bit in] != [dict get $heights $bit out]} {
    fail "ft_in_$bit and ft_out_$bit are at different heights"
  }
  if {[string match data* $bit] && [dict get $heights $bit in] <= $previous} {
    fail "ft_in_$bit is out of order"
  }
  if {[string match data* $bit]} {
    set previous [dict get $heights $bit in]
  }
}

# layers: no signal wire above the signal layers, supply straps and pins on M8 and M9
set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      fail "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer $supply_top_layers {
    if {![dict exists $layers $layer]} {
      fail "$supply has no straps on $layer"
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $pin_layers] ne [lindex $supply_top_layers end]} {
    fail "$supply pins are on [dict keys $pin_layers], planned [lindex $supply_top_layers end]"
  }
}

# scan: every scan flop in exactly one chain, chains connected as listed, enables on scan_en
proc source_of {iterm_or_net} {
  set net $iterm_or_net
  if {[string match *dbITerm* $iterm_or_net]} {
    set net [$iterm_or_net getNet]
  }
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
    if {[source_of [$inst findITerm SE]] ne "scan_en"} {
      fail "scan enable of [$inst getName] comes from [source_of [$inst findITerm SE]]"
    }
  }
}
if {![file exists $chain_file]} {
  fail "missing chain list $chain_file"
} else {
  set chains {}
  set handle [open $chain_file]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line] || [string match chain* $line]} continue
    lassign [split $line \t] chain position clock name
    dict lappend chains $chain [list $position $clock $name]
  }
  close $handle
  if {[dict size $chains] != $scan_chains_core + $scan_chains_apb} {
    fail "[dict size $chains] chains listed, planned [expr {$scan_chains_core + $scan_chains_apb}]"
  }
  dict for {chain members} $chains {
    set expected [expr {$chain < $scan_chains_core ? "clk" : "pclk"}]
    set previous "scan_in\[$chain\]"
    foreach member $members {
      lassign $member position clock name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "chain $chain lists $name, which is not in the design"
        continue
      }
      if {$clock ne $expected} {
        fail "chain $chain holds $name on $clock"
      }
      if {![dict exists $scan_flops $name]} {
        fail "chain $chain lists $name, which is no scan flop"
      } elseif {[dict get $scan_flops $name]} {
        fail "$name is in more than one chain"
      } else {
        dict set scan_flops $name 1
      }
      if {[source_of [$inst findITerm SI]] ne $previous} {
        fail "scan input of $name comes from [source_of [$inst findITerm SI]], listed $previous"
      }
      set previous "$name/QN"
    }
    if {[string match $sync_first_stage [lindex $members end 2]]} {
      fail "chain $chain ends on a synchronizer's first stage"
    }
    set gate [$block findInst scan_out_gate_$chain]
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$gate eq "NULL" || $port eq "NULL"} {
      fail "chain $chain has no scan output gate or port"
      continue
    }
    if {[source_of [$gate findITerm A]] ne $previous || [source_of [$gate findITerm B]] ne "scan_en"} {
      fail "scan_out\[$chain\] does not gate $previous with scan_en"
    }
    set output [source_of [$port getNet]]
    if {$output ne "scan_out_gate_$chain/Y"} {
      fail "scan_out\[$chain\] is driven by $output"
    }
  }
  set missing [llength [lmap {name used} $scan_flops {if {$used} continue; set name}]]
  if {$missing} {
    fail "$missing scan flops are in no chain"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] floorplan and scan checks failed"
}
puts "floorplan and scan checks passed: utilization, outline, macros, keep-outs, pins, layers, [dict size $scan_flops] scan flops in [dict size $chains] chains"

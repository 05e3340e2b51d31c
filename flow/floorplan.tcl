source [file join [file dirname [info script]] load.tcl]

read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
read_timing_views $timing_corners
read_verilog $synth_dir/synth.v
link_design $top

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# outline from the scan netlist: each flop counted at the size of its scan twin
proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^(DFFHQNx[0-9])_(.*)$} $name -> flop suffix]} {
    set name [dict get $flop_scan_twin $flop]_$suffix
    set master [$db findMaster $name]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# The outline was derived at RTL freeze from 52% utilization of the scan netlist at 1.3 to 1,
# and stays fixed since; the figure from this netlist is printed beside it.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set derived_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $grid_x) * $grid_x}]
set derived_height [expr {round($derived_width / $aspect_ratio / $grid_y) * $grid_y}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2 with scan, macros %.1f um2, %.1f%% of the frozen core of %.3f x %.3f um (die %.3f x %.3f um); %.0f%% would give %.3f x %.3f um" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $core_width $core_height $die_width $die_height [expr {$utilization * 100}] $derived_width $derived_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# macros, found by master and ordered by instance name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master_name} {
  global dbu
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# x on the site grid, y on the M4 track grid, so that every macro pin sits on a track
proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}]
}

# south band: the channel store as two facing pairs, pins towards channels A and B,
# feedthrough strips west and east
set store [macros_of fakeram7_256x256]
lassign [macro_size fakeram7_256x256] store_width store_height
set band_width [expr {4 * $store_width + 2 * $channel_width + 2 * $macro_halo}]
set strip_width [expr {($core_width - $band_width) / 2}]
if {$strip_width < 4 * $macro_halo} {
  error "core width $core_width um leaves no feedthrough strips beside the channel store"
}
set x [expr {$core_left + $strip_width}]
foreach name $store orientation {MY R0 MY R0} gap [list $channel_width [expr {2 * $macro_halo}] $channel_width 0] {
  place_macro -macro_name $name -location [list [snap $x 0.054] [snap $core_bottom 0.048]] -orientation $orientation
  set x [expr {$x + $store_width + $gap}]
}
puts [format "south band: strips %.2f um, channels %.2f um, height %.2f um" $strip_width $channel_width $store_height]

# north-east: the feedback FIFO as two facing pairs against the east edge of the core
set fifo [macros_of fakeram_256x64]
lassign [macro_size fakeram_256x64] fifo_width fifo_height
set x [expr {$core_right - 4 * $fifo_width - 2 * $fifo_channel_width - 2 * $macro_halo}]
set y [snap [expr {$core_top - $fifo_height}] 0.048]
foreach name $fifo orientation {MY R0 MY R0} gap [list $fifo_channel_width [expr {2 * $macro_halo}] $fifo_channel_width 0] {
  place_macro -macro_name $name -location [list [snap $x 0.054] $y] -orientation $orientation
  set x [expr {$x + $fifo_width + $gap}]
}

# pins, on their edge's tracks: M4 on the west and east edges, M5 on the north and south edges
proc bus_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# locations are pin centres, half a pin length inside the die
proc place_pin_row {names edge start pitch} {
  global die_width die_height pin_layer_horizontal pin_layer_vertical
  set inside 0.096
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list $inside $position]; set layer $pin_layer_horizontal; set size {0.192 0.024} }
      east  { set location [list [expr {$die_width - $inside}] $position]; set layer $pin_layer_horizontal; set size {0.192 0.024} }
      south { set location [list $position $inside]; set layer $pin_layer_vertical; set size {0.024 0.192} }
      north { set location [list $position [expr {$die_height - $inside}]]; set layer $pin_layer_vertical; set size {0.024 0.192} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc track {value} {
  return [expr {round((floor(($value - 0.012) / 0.048) * 0.048 + 0.012) * 1000) / 1000.0}]
}

# feedthrough: bit i of ft_in and ft_out at the same height, inside the south band
set feedthrough_in [concat [bus_bits ft_in_data*] ft_in_valid]
set feedthrough_out [concat [bus_bits ft_out_data*] ft_out_valid]
set feedthrough_span [expr {[llength $feedthrough_in] * $ft_pin_pitch}]
set start [track [expr {$core_bottom + ($store_height - $feedthrough_span) / 2}]]
place_pin_row $feedthrough_in west $start $ft_pin_pitch
place_pin_row $feedthrough_out east $start $ft_pin_pitch

# sounding input above the south band, where the ingest sits
set sounding [concat [bus_bits snd_tdata*] snd_tvalid snd_tlast [bus_bits snd_tuser*] snd_tready]
place_pin_row $sounding west [track [expr {$core_bottom + $store_height + 4 * $macro_halo}]] $pin_pitch

# feedback stream above the FIFO's channels; APB and its clock and reset in the north-west
set feedback [concat [bus_bits fb_tdata*] fb_tvalid fb_tlast fb_tready]
set fifo_left [expr {$core_right - 4 * $fifo_width - 2 * $fifo_channel_width - 2 * $macro_halo}]
place_pin_row $feedback north [track [expr {$fifo_left + $fifo_width}]] $pin_pitch
set apb [concat pclk presetn [bus_bits apb_paddr*] apb_psel apb_penable apb_pwrite [bus_bits apb_pwdata*] \
  [bus_bits apb_prdata*] apb_pready apb_pslverr]
place_pin_row $apb north [track [expr {$core_left + 10}]] $pin_pitch

# clock, reset and scan in the store's channels, which reach the core above the macros
set channel_a [expr {$core_left + $strip_width + $store_width + $channel_width / 2}]
set channel_b [expr {$channel_a + 2 * $store_width + $channel_width + 2 * $macro_halo}]
set scan_in [bus_bits scan_in*]
set scan_out [bus_bits scan_out*]
set south_a [concat clk rst_n scan_en]
set south_b {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 8} {
    lappend south_a [lindex $scan_in $chain] [lindex $scan_out $chain]
  } else {
    lappend south_b [lindex $scan_in $chain] [lindex $scan_out $chain]
  }
}
place_pin_row $south_a south [track [expr {$channel_a - [llength $south_a] * $pin_pitch / 2}]] $pin_pitch
place_pin_row $south_b south [track [expr {$channel_b - [llength $south_b] * $pin_pitch / 2}]] $pin_pitch

# rows around the macros are cut by the halo, and every row segment ends in a tap
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# one tie cell per load
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

write_checkpoint $floorplan_dir floorplan

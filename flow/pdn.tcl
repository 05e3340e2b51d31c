source [file join [file dirname [info script]] load.tcl]

read_checkpoint $scan_dir/scan.odb $timing_corners

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the register file's read wires need M5 and M6: every second strap pair over it is held off by a
# temporary obstruction, which the grid generator cuts around
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
lassign $regfile_region fraction_left fraction_bottom fraction_right fraction_top
set regfile_left [expr {$core_left + $fraction_left * $core_width}]
set regfile_right [expr {$core_left + $fraction_right * $core_width}]
set regfile_bottom [expr {$core_bottom + $fraction_bottom * $core_height}]
set regfile_top [expr {$core_bottom + $fraction_top * $core_height}]

proc hold_off {layer_name low high across_low across_high vertical} {
  global block tech dbu
  set layer [$tech findLayer $layer_name]
  set box [lmap value [expr {$vertical ? [list $low $across_low $high $across_high] : [list $across_low $low $across_high $high]}] {
    expr {round($value * $dbu)}
  }]
  return [odb::dbObstruction_create $block $layer {*}$box]
}

set m5_offset 0.300
set m6_offset 0.513
set strap_spacing_m5 0.072
set strap_spacing_m6 0.096
set held {}
for {set pair 1} {$core_left + $m5_offset + $pair * $m5_pitch < $regfile_right} {incr pair 2} {
  set x [expr {$core_left + $m5_offset + $pair * $m5_pitch}]
  if {$x < $regfile_left} continue
  lappend held [hold_off M5 [expr {$x - 0.05}] [expr {$x + 2 * $m5_width + $strap_spacing_m5 + 0.05}] \
    $regfile_bottom $regfile_top 1]
}
for {set pair 1} {$core_bottom + $m6_offset + $pair * $m6_pitch < $regfile_top} {incr pair 2} {
  set y [expr {$core_bottom + $m6_offset + $pair * $m6_pitch}]
  if {$y < $regfile_bottom} continue
  lappend held [hold_off M6 [expr {$y - 0.05}] [expr {$y + 2 * $m6_width + $strap_spacing_m6 + 0.05}] \
    $regfile_left $regfile_right 0]
}

# core grid: rails, M5 to M7 straps, and an M8 and M9 mesh whose M9 straps are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $strap_spacing_m5 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $strap_spacing_m6 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.544 -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.6 -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.6 -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the spacing rules of V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAMs: M5 straps across their M4 supply pins, joined to the core's M6
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -spacing 0.072 -pitch $sram_m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach obstruction $held {
  odb::dbObstruction_destroy $obstruction
}

write_checkpoint $pdn_dir pdn

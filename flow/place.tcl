source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] report.tcl]

read_checkpoint $pdn_dir/pdn.odb $timing_corners
read_sdc $sdc_func
file mkdir $place_dir

# the flow leaves the scan enable free, so that shift paths are repaired too
unset_case_analysis [get_ports scan_en]

# speed cells wait for timing repair after the clock tree
set_dont_use $dont_use
set_dont_use [speed_cells]

# synthesis buffers go, the placer's own timing decides
remove_buffers

set placement_args [list -density $place_density]
if {$place_timing_driven} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# scan chains by location
stitch_chains $place_dir/scan_chains.tsv

# a buffer behind every switching port; clocks wait for the tree
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# repair buffers on long wires can land over the macros, far from a free row, and legalizing them
# breaks the slews of the feedthrough's long nets: a second repair after legalization mends those
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $max_displacement
global_connect
check_placement -verbose

write_checkpoint $place_dir place
write_def $place_dir/place.def

# report in functional mode
read_sdc $sdc_func
estimate_parasitics -placement
report_stage $place_dir "placement, [join $timing_corners], functional mode"

# layout picture
exec -ignorestderr $::env(PYTHON_EXE) $root/flow/layout_image.py $place_dir/place.def $place_dir/place.png \
  $tech_lef {*}[cell_lefs]

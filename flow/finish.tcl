source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

read_checkpoint $eco_dir/swap.odb $finish_corners [list $vt_main $vt_speed $vt_slow]
set ::clock_tree_built 1
file mkdir $final_dir

# final database, netlist and DEF for sign-off and hand-off
write_db $final_dir/final.odb
write_verilog $final_dir/final.v
write_verilog -include_pwr_gnd $final_dir/final_pg.v
write_def $final_dir/final.def

# placement legality, and timing with parasitics extracted from the routed wires
tee -file $final_dir/placement_check.txt { check_placement -verbose }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/final.spef
read_spef $final_dir/final.spef

# read after the wires, since the port budgets count from the mean clock arrival as timed at reading,
# and the wires once more for the ports' set_load
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $final_dir/final.spef
report_stage $final_dir "final, [join $finish_corners], functional mode, extracted parasitics" 0

# layout picture
exec -ignorestderr $::env(PYTHON_EXE) $root/flow/layout_image.py $final_dir/final.def $final_dir/final.png \
  $tech_lef {*}[cell_lefs]

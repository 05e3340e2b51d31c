source [file join [file dirname [info script]] load.tcl]

# the routed wires, extracted in a session of its own so that the swapped database carries no
# parasitics into the final one
read_db $swap_input
file mkdir $eco_dir
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/swap.spef

source [file join [file dirname [info script]] load.tcl]

# the eco route's wires, extracted in a session of its own so that the swapped database carries no
# parasitics into the final one
read_db $eco_dir/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/swap.spef

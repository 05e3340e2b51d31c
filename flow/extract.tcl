source [file join [file dirname [info script]] load.tcl]

# Extraction orders every wire of the database anew, and the detailed router misreads wires in that
# order (pins left unconnected on nets that the eco stage never touched), so the routed database is
# extracted in a session of its own and the eco stage reads only the SPEF.
read_db $route_dir/route.odb
file mkdir $eco_dir
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/route.spef

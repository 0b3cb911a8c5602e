# tonatiuh_ibc parasitic extraction
source [file join [file dirname [info script]] library.tcl]
read_stage 5_3_route.odb

# Extract the routed wires into a SPEF of their own
# Extraction drops the router's patches from the database in memory, so this session writes no database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_route.spef.tmp
file rename -force $build_dir/5_3_route.spef.tmp $build_dir/5_3_route.spef
puts "Wrote $build_dir/5_3_route.spef"

# tonatiuh_ibc revision 1.2 ECO: detailed route of the changed nets and their extraction
source [file join [file dirname [file normalize [info script]]] .. flow library.tcl]
source $flow_dir/corners.tcl
source [file join [file dirname [file normalize [info script]]] geometry_common.tcl]
set stage 8_1_geometry_route
read_stage_corners 8_0_geometry_grt.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

route_and_extract
puts "After routing"
report_corners
write_stage $stage.odb

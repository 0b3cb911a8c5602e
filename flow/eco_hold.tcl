# tonatiuh_ibc hold fixes after the ECO
source [file join [file dirname [info script]] library.tcl]
source $flow_dir/corners.tcl
source $flow_dir/hold_swap.tcl
read_stage_corners 7_eco.odb
set ::clock_tree_built 1
read_constraints

# Read the ECO's extracted wires into both corners
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_eco.spef
}
puts "Before flavour swaps"
report_corners

# Swap the launching flops of the hold misses that the ECO's routing left, and fill the rows again
# The ECO repairs hold on estimated wires, and a driver that it strengthened can come out a few ps fast.
remove_fillers
swap_hold_launchers
fill_rows
check_placement -verbose
global_connect
check_supplies
report_corners

# Write the database, its DEF, and the unchanged wires beside them
write_def $build_dir/7_1_hold.def
file copy -force $build_dir/7_eco.spef $build_dir/7_1_hold.spef
write_stage 7_1_hold.odb

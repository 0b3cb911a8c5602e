# tonatiuh_ibc hold fixes and filler cells
source [file join [file dirname [info script]] library.tcl]
source $flow_dir/corners.tcl
source $flow_dir/hold_swap.tcl
read_stage_corners 5_3_route.odb
set ::clock_tree_built 1
read_constraints

# Read the extracted wires into both corners
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_route.spef
}
puts "Before flavour swaps"
report_corners

# Swap the launching flops of the hold misses at the fast corner to a slower flavour, before the fill
swap_hold_launchers
report_corners

# Fill the rows
fill_rows
check_placement -verbose

# Connect the filler rails
global_connect
check_supplies

report_design_area
write_stage 5_4_fill.odb

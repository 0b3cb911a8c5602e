# tonatiuh_ibc global placement
source [file join [file dirname [info script]] library.tcl]
read_stage 3_grid.odb
read_constraints

# Buffer every port that switches
buffer_ports

# Place for routability only
# Timing-driven placement spent six minutes rebuffering a netlist of this size, more than the CI budget can carry,
# so timing is repaired after legalization instead.
global_placement -density $place_density -routability_driven
global_connect

check_macros
check_constrained
check_supplies 0

write_stage 4_global_place.odb

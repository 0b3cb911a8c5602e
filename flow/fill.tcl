# tonatiuh_ibc filler cells
source [file join [file dirname [info script]] library.tcl]
read_stage 5_3_route.odb

# Fill every gap in the rows
# Decap cells are left out, because their metal can break spacing to the routed wires.
set fill_tag [dict get $flavor_tags [lindex $flavors 0]]
filler_placement [list FILLER_ASAP7_75t_$fill_tag FILLERxp5_ASAP7_75t_$fill_tag]
check_placement -verbose

# Connect the filler rails
global_connect
check_supplies

report_design_area
write_stage 5_4_fill.odb

# tonatiuh_ibc final database and extracted timing
source [file join [file dirname [info script]] library.tcl]
source $flow_dir/corners.tcl
source [file join [file dirname $flow_dir] scripts clock_report.tcl]
read_stage_corners 5_4_fill.odb
set ::clock_tree_built 1
read_constraints

# Write the DEF for the GDS merge and the database
write_def $build_dir/6_final.def
write_stage 6_final.odb

# Read the extracted wires into both corners, and keep them beside the final database
# Fillers carry no signal wires, so the extraction of the routed database serves the final one.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_route.spef
}
file copy -force $build_dir/5_3_route.spef $build_dir/6_final.spef

# Report the extracted timing and the clocks
clock_report $build_dir/reports/final_clock.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build_dir/reports/final_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.rpt
report_corners
report_design_area

# Count the cells, leaving out fill and taps
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
}
puts "Cells: $cells placed, without fill and taps"

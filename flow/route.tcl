# tonatiuh_ibc detailed route
source [file join [file dirname [info script]] library.tcl]
read_stage 5_2_global_route.odb

# Route on the global route's guides, within the routing layers of the library settings
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Fail on violations the router left, keeping the database for inspection
set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
  set channel [open $build_dir/reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "Routing: $violations violations left"
if {$violations} {
  write_stage 5_3_route_failed.odb
  error "detailed route left $violations violations, see $build_dir/reports/route_drc.rpt"
}

report_design_area
write_stage 5_3_route.odb

# tonatiuh_ibc global route
source [file join [file dirname [info script]] library.tcl]
source $flow_dir/corners.tcl
read_stage_corners 5_1_cts.odb
set ::clock_tree_built 1
read_constraints

# Keep a quarter of the tracks on every signal layer for the detailed router, as the platform does
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25

# Find pin access, then route
# A failed route leaves its database and congestion report for inspection.
pin_access
if {[catch {global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose} message]} {
  write_stage 5_2_global_route_failed.odb
  error "global route failed, see $build_dir/reports/congestion.rpt: $message"
}

# Report timing on the global route before repair
estimate_parasitics -global_routing
puts "Before repair"
report_corners

# Repair slew and capacitance on routed parasitics
# The margin covers the difference between global-route and extracted parasitics, which left
# long nets over the slew limit at sign-off.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_design.rpt

# Repair setup, then hold with the margin of the tree stage
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_timing.rpt

check_placement -verbose
global_connect
check_supplies

# Report timing on the global route
estimate_parasitics -global_routing
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build_dir/reports/global_route_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/global_route_electrical.rpt
report_corners
report_design_area

write_stage 5_2_global_route.odb

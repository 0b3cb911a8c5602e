# tonatiuh_ibc revision 1.2 ECO: detailed route, extraction, hold swaps and fill
source [file join [file dirname [file normalize [info script]]] .. flow library.tcl]
source $flow_dir/corners.tcl
source $flow_dir/hold_swap.tcl
source [file join [file dirname $flow_dir] scripts clock_report.tcl]
set stage 8_geometry
read_stage_corners 8_0_geometry_grt.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Read the release's cells and the count of nets that the first stage dropped
set before {}
set channel [open $build_dir/reports/geometry_release_cells.txt]
foreach line [split [string trimright [read $channel] \n] \n] {
  dict set before [lindex $line 0] [lrange $line 1 2]
}
close $channel
set channel [open $build_dir/reports/geometry_rerouted.txt]
set rerouted [string trim [read $channel]]
close $channel

# Route the dropped nets, and route again where the router stops on a pin without an access point
# As in the release's ECO stage, a stop with DRT-1231 on a pin of an untouched cell drops that cell's wires and
# routes again; a stop on the same pin twice, or any other error, fails the stage.
proc eco_detailed_route {} {
  detailed_route -output_drc $::build_dir/reports/$::stage\_drc.rpt -verbose 1
}
set route_attempts 0
set route_reset_pins {}
while 1 {
  incr route_attempts
  set route_log ""
  if {![catch {tee -variable route_log eco_detailed_route} message]} {
    break
  }
  if {![regexp {\[ERROR DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $route_log -> inst_name term_name]} {
    error "ECO detailed route stopped: $message"
  }
  if {"$inst_name/$term_name" in $route_reset_pins || $route_attempts >= 5} {
    error "ECO detailed route stopped on $inst_name/$term_name after $route_attempts attempts"
  }
  lappend route_reset_pins "$inst_name/$term_name"
  foreach iterm [[$block findInst $inst_name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm isClocked]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: route attempt $route_attempts stopped on $inst_name/$term_name, routing its cell's nets again"
}
set violations 0
if {[file exists $build_dir/reports/${stage}_drc.rpt]} {
  set channel [open $build_dir/reports/${stage}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "ECO routing: $route_attempts attempts, $violations violations left"

# Extract the new wires and read them into both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef.tmp
file rename -force $build_dir/$stage.spef.tmp $build_dir/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$stage.spef
}
puts "After routing"
report_corners

# Swap the launching flops of hold misses that the routing left, fill the rows and connect the supplies
swap_hold_launchers
fill_rows
check_placement -verbose
global_connect
check_supplies
puts "Revision 1.2"
report_corners

# Count the change against the release
set counts {added 0 removed 0 resized 0 moved 0}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set present $name 1
  if {![dict exists $before $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
  }
  if {$location ne [$inst getLocation]} {
    dict incr counts moved
  }
}
dict for {name entry} $before {
  if {![string match FILLER* [lindex $entry 0]] && ![dict exists $present $name]} {
    dict incr counts removed
  }
}
puts [format "Change: %d cells added, %d removed, %d resized, %d moved, %d nets routed again" \
  {*}[dict values $counts] $rerouted]

# Write the database, its DEF, and the reports that the checks read
write_def $build_dir/$stage.def
write_stage $stage.odb
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${stage}_electrical.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/reports/${stage}_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/reports/${stage}_hold.rpt
clock_report $build_dir/reports/eco_clock.txt

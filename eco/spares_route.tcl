# tonatiuh_ibc release 1.3 ECO: tie nets routed around held wires, fill and extraction
source [file join [file dirname [file normalize [info script]]] .. flow library.tcl]
source $flow_dir/corners.tcl
source $flow_dir/hold_swap.tcl
source [file join [file dirname [file normalize [info script]]] geometry_held.tcl]
source [file join [file dirname $flow_dir] scripts clock_report.tcl]
source [file join [file dirname [file normalize [info script]]] spares_settings.tcl]
set geometry_dir $::env(GEOMETRY_DIR)
set stage 9_spares
read_stage_corners 9_0_spares_place.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Wait while release 1.1's or revision 1.2's sign-off runs beside this ECO (make signoff)
# Revision 1.2's procedure waits for release 1.1's alone. Each sign-off's routing check needs some 20 to 25 GB,
# as do the held route and the rule check here, so no two of them may run at once on the machine's 47 GB.
proc wait_for_release_signoff {} {
  set waited 0
  foreach name {signoff_release.running signoff_geometry.running} {
    set marker [file join [file dirname $::build_dir] $name]
    while {[file exists $marker]} {
      if {$waited >= 7200} {
        error "$marker has stood for $waited s"
      }
      after 30000
      incr waited 30
    }
  }
  if {$waited} {
    puts "ECO: waited $waited s for the sign-off runs"
  }
}

# Check revision 1.2's final database first, so that the held route's rule check counts only markers that it
# does not have
# The held route's procedures compare with the report of this name, which revision 1.2's stages took from
# release 1.1's database.
check_database $geometry_dir/8_geometry.odb $build_dir/reports/${stage}_check_release.rpt ${stage}_check_release
set ::release_checked 1
puts "Revision 1.2: rule check of 8_geometry.odb written"

# Route the tie nets with every other net's wires held
set names {}
foreach net [$block getNets] {
  if {[string match ${spare_prefix}_* [$net getName]]} {
    lappend names [$net getName]
  }
}
set names [route_and_extract [lsort $names] $geometry_dir/8_geometry.def]
set channel [open $build_dir/reports/spares_routed.txt w]
puts $channel [join [lsort $names] \n]
close $channel

# Fill the rows around the spares and connect the supplies
fill_rows
check_placement -verbose
global_connect
check_supplies
puts "Release 1.3"
report_corners

# Count the change against revision 1.2, fillers aside
set before {}
set channel [open $build_dir/reports/spares_geometry_cells.txt]
foreach line [split [string trimright [read $channel] \n] \n] {
  dict set before [lindex $line 0] [lrange $line 1 2]
}
close $channel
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
  if {![dict exists $present $name]} {
    dict incr counts removed
  }
}
puts [format "Change: %d cells added, %d removed, %d resized, %d moved, %d nets routed" \
  {*}[dict values $counts] [llength $names]]

# Write the database, its DEF, and the reports that the checks read
write_def $build_dir/$stage.def
write_stage $stage.odb
file copy -force $geometry_dir/reports/scan_chains_cts.txt $build_dir/reports/scan_chains_cts.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${stage}_electrical.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/reports/${stage}_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/reports/${stage}_hold.rpt
clock_report $build_dir/reports/eco_clock.txt

# tonatiuh_ibc revision 1.2 ECO: timing repair on the extracted wires, hold swaps and fill
source [file join [file dirname [file normalize [info script]]] .. flow library.tcl]
source $flow_dir/corners.tcl
source $flow_dir/hold_swap.tcl
source [file join [file dirname [file normalize [info script]]] geometry_common.tcl]
source [file join [file dirname [file normalize [info script]]] geometry_held.tcl]
source [file join [file dirname $flow_dir] scripts clock_report.tcl]
set stage 8_geometry
read_stage_corners 8_1_geometry_route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set spef_file 8_1_geometry_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$spef_file
}
puts "After routing"
report_corners

# Read the release's cells and the nets that the first two stages routed again
set before {}
set channel [open $build_dir/reports/geometry_release_cells.txt]
foreach line [split [string trimright [read $channel] \n] \n] {
  dict set before [lindex $line 0] [lrange $line 1 2]
}
close $channel
set channel [open $build_dir/reports/geometry_routed.txt]
set rerouted_names {}
foreach name [split [string trim [read $channel]] \n] {
  dict set rerouted_names $name 1
}
close $channel
set rerouted [dict size $rerouted_names]

# Repair what the extracted wires show, and route the changed nets again, in at most ECO_REPAIR_ROUNDS rounds
# Released cells stay in place: they are held while new cells and repair's buffers are legalized, and a released
# cell that repair widened gets its width back where it would overlap a neighbour (restore_widths).
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    lappend held $inst
  }
}
# ECO_REPAIR_ROUNDS sets the number of rounds (2 by default; 0 writes the routed database as it is, for a probe)
set repair_rounds [expr {[info exists ::env(ECO_REPAIR_ROUNDS)] ? $::env(ECO_REPAIR_ROUNDS) : 2}]
for {set round 1} {$round <= $repair_rounds} {incr round} {
  lassign [slacks] setup hold
  if {$setup >= 0 && $hold >= 0} break
  puts [format "Repair round %d: setup %.1f ps at slow, hold %.1f ps at fast" $round [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  set current {}
  foreach inst [$block getInsts] {
    dict set current [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  write_def $build_dir/${stage}_round.def
  remove_fillers
  global_route -start_incremental

  # Repair sizes and swaps flavours only, as the release's ECO stage does: buffering on the routed database
  # stopped on a net whose global route it could not rebuild (RSZ-0074), with either estimate of the changed nets.
  # Without an open incremental global route, repair_timing stopped with a segmentation fault. Closing it drops the
  # wires of every net on a cell that changed flavour, which the held route gives back.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$spef_file
  }
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_pin_swap
  puts "Repair: [format {%d released cells given back their width, %d widened in free sites} {*}[restore_widths $held $before]] after setup repair"
  repair_timing -hold -hold_margin 2
  puts "Repair: [format {%d released cells given back their width, %d widened in free sites} {*}[restore_widths $held $before]] after hold repair"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $current $name]} {
      lassign [dict get $current $name] master location
      if {$location eq [$inst getLocation] && [flavourless $master] eq [flavourless [[$inst getMaster] getName]]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set changed [$net getName] $net
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: repair round $round routes [dict size $changed] nets again"
  global_route -end_incremental
  if {[dict size $changed]} {
    foreach name [route_and_extract [dict keys $changed] $build_dir/${stage}_round.def] {
      if {![dict exists $rerouted_names $name]} {
        dict set rerouted_names $name 1
        incr rerouted
      }
    }
    set spef_file $stage.spef
  } else {
    # Give back the wires that closing the global route dropped, for a round that changed flavours only
    restore_wires $build_dir/${stage}_round.def {}
  }
  file delete $build_dir/${stage}_round.def
  puts "After repair round $round"
  report_corners
}

# Without a round that routed, the routed stage's wires are the final ones
if {$spef_file ne "$stage.spef"} {
  file copy -force $build_dir/$spef_file $build_dir/$stage.spef
}

# Give the launching flop of each setup miss that the routing left a faster flavour, where hold allows
# Repair never sizes flops (the flow's dont_use list holds SDF*), so a path that starts on a weak flop's QN keeps
# its clock-to-output. A flavour swap keeps the cell's layout, pins and wires. On run 11's database, u_rec_ingress.
# port_valid from L to SL took the worst setup slack from -15.4 to +2.4 ps, with 39.8 ps of hold left from it.
proc swap_setup_launchers {hold_floor} {
  set faster {R L L SL}
  set swapped {}
  set tried {}
  while 1 {
    set found 0
    foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      set start [get_property $path_end startpoint]
      if {[$start is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$start instance]]
      set name [$inst getName]
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set master [$inst getMaster]
      if {![regexp {^(SDF\w+_ASAP7_75t_)(R|L)$} [$master getName] -> stem tag]} continue
      set target [[ord::get_db] findMaster $stem[dict get $faster $tag]]
      if {$target eq "NULL" || [$target getWidth] != [$master getWidth]} continue
      $inst swapMaster $target
      set from_hold [get_property [lindex [find_timing_paths -path_delay min -scenes fast -from $start] 0] slack]
      if {$from_hold < $hold_floor} {
        $inst swapMaster $master
        puts "  $name: kept at [$master getName], since hold from it would be [format %.1f $from_hold] ps"
        continue
      }
      puts "  $name: [$master getName] to [$target getName], hold from it [format %.1f $from_hold] ps"
      lappend swapped $name
      set found 1
      break
    }
    if {!$found} break
  }
  puts "Setup: [llength $swapped] launching flops swapped to a faster flavour"
  return [llength $swapped]
}
swap_setup_launchers 10.0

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

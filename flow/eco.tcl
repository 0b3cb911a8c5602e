# tonatiuh_ibc ECO on the routed database: the slew and hold misses left at sign-off
source [file join [file dirname [info script]] library.tcl]
source $flow_dir/corners.tcl
source [file join [file dirname $flow_dir] scripts clock_report.tcl]
read_stage_corners 6_final.odb
set ::clock_tree_built 1
read_constraints

# Read the extracted wires into both corners
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
puts "Before the ECO"
report_corners
report_check_types -max_slew -violators

# Record every cell's place, so that only new and resized cells move
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Take out the fillers and repair with the global router in incremental mode
# The hold margin is small because sign-off found a single miss at the fast corner, and a wide
# margin buffers thousands of endpoints that already pass.
remove_fillers
global_route -start_incremental

# Buffer each register and SRAM clock pin whose edge is slow, with repeaters from its driver
# Timing repair after the tree can leave a register far from its leaf, and the tree stage's SRAM clock
# buffers sit by the tap, up to 115 um from their SRAM. A clock pin over 55 ps at the slow corner reads
# about 50 ps at the typical one, against the 60 ps limit there. One repeater every 35 um, the first at
# the pin, keeps the arrival close to that of the bare wire, so the SRAM clock lead stays in its window.
set clock_tag [dict get $flavor_tags [lindex $flavors 0]]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_fixes 0
set clock_repeaters 0
foreach pin [get_pins [all_registers -clock_pins]] {
  set slew [get_property $pin slew_max]
  if {$slew <= 55.0} continue
  set sink [sta::sta_to_db_pin $pin]
  set driver [[$sink getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock pin [get_full_name $pin] has no driver"
  }
  lassign [lrange [$sink getAvgXY] 1 2] sink_x sink_y
  lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
  set length [expr {(abs($driver_x - $sink_x) + abs($driver_y - $sink_y)) / double($micron)}]
  set count [expr {max(1, int(ceil($length / 35.0)))}]

  # Insert the chain from the pin back toward the driver, each buffer on a straight line between them
  set load $pin
  set names {}
  for {set index 0} {$index < $count} {incr index} {
    set name clock_sink_buffer_$clock_repeaters
    insert_buffer -load_pins [list $load] -buffer_cell BUFx12f_ASAP7_75t_$clock_tag -buffer_name $name \
      -net_name clock_sink_net_$clock_repeaters
    set buffer [[[[sta::sta_to_db_pin $load] getNet] getFirstOutput] getInst]
    set fraction [expr {($index + 0.1) / $count}]
    $buffer setLocation [expr {int($sink_x + ($driver_x - $sink_x) * $fraction)}] \
      [expr {int($sink_y + ($driver_y - $sink_y) * $fraction)}]
    set load [get_pins [$buffer getName]/A]
    lappend names [$buffer getName]
    incr clock_repeaters
  }
  puts [format "  %s: %.1f ps, %.1f um from its driver, buffered by %s" [get_full_name $pin] $slew $length [join $names {, }]]
  incr clock_fixes
}
puts "Clock: $clock_fixes register and SRAM clock pins buffered, $clock_repeaters repeaters"

# Give each driver of a net with a slow edge a cell of its own function and flavour, three times as strong or the strongest
# repair_design in incremental mode left nets over the limit that the extracted wires show, driven by
# single-strength inverters, so the drivers are sized from the extracted slews first.
set strong {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} continue
  if {[get_property $pin slew_max] <= 300.0} continue
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  if {$driver eq ""} continue
  set cell [get_cells -of_objects $driver]
  dict set strong [get_full_name $cell] [list $cell [get_full_name $pin]]
}
dict for {name entry} $strong {
  lassign $entry cell load
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> function drive suffix tag]} continue
  set target ""
  foreach candidate {2 3 4 5 6 8 11 13} {
    if {$candidate <= $drive} continue
    set found [[ord::get_db] findMaster ${function}x${candidate}${suffix}_ASAP7_75t_$tag]
    if {$found eq "NULL"} continue
    set target $found
    if {$candidate >= 3 * $drive} break
  }
  if {$target eq ""} continue
  $inst swapMaster $target
  puts "  $name: $master to [$target getName], for $load"
}
puts "Slew: [dict size $strong] drivers of slow edges found"

# Repair what remains, setup by sizing and flavour swaps only, then hold
# Buffering and cloning on the routed database gave new cells whose wires came out long after routing.
repair_design -slew_margin 20
repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 3
detailed_placement

# Drop the wires of every net whose cells were added, resized or moved, and route them again
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list $master [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the dropped nets, and route again where the router stops on a pin without an access point
# On a routed database the router can stop in an optimization pass with DRT-1231 on a pin whose net
# and cell the ECO did not touch (runs/011-release-rebuild.rst). The wires of every net on that pin's
# cell, its clock pin's aside, are then dropped too, and the route is run again; a stop on the same pin twice, or on any
# other error, fails the stage.
proc eco_detailed_route {} {
  detailed_route -output_drc $::build_dir/reports/eco_drc.rpt -verbose 1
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
    error "ECO detailed route stopped on $inst_name/$term_name after $route_attempts attempts (pins reset: $route_reset_pins)"
  }
  lappend route_reset_pins "$inst_name/$term_name"
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO detailed route stopped on $inst_name/$term_name, and no cell of that name is in the database"
  }
  set dropped {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend dropped [$net getName]
  }
  puts "ECO: route attempt $route_attempts stopped on $inst_name/$term_name without an access point;\
    wires of [llength $dropped] nets on that cell dropped ([join $dropped {, }]), routing again"
}
puts "ECO: detailed route done in $route_attempts attempts, pins reset: [expr {[llength $route_reset_pins] ? [join $route_reset_pins {, }] : {none}}]"

# Fill the rows again and connect the fillers
set fillers {}
foreach flavor $flavors {
  lappend fillers FILLER_ASAP7_75t_[dict get $flavor_tags $flavor] FILLERxp5_ASAP7_75t_[dict get $flavor_tags $flavor]
}
filler_placement $fillers
global_connect
check_supplies

set violations 0
if {[file exists $build_dir/reports/eco_drc.rpt]} {
  set channel [open $build_dir/reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "ECO routing: $violations violations left"
write_def $build_dir/7_eco.def
write_stage 7_eco.odb

# Extract the patched wires, after the database is written, because extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef.tmp
file rename -force $build_dir/7_eco.spef.tmp $build_dir/7_eco.spef
puts "Wrote $build_dir/7_eco.spef"

# Report the extracted timing after the ECO
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_eco.spef
}
puts "After the ECO"
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/eco_electrical.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build_dir/reports/eco_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/reports/eco_hold.rpt
clock_report $build_dir/reports/eco_clock.txt

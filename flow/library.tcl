# tonatiuh_ibc flow procedures
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
suppress_message STA 1212

proc read_libraries {} {
  foreach file [concat $::liberty_files $::macro_liberty_files] {
    read_liberty $file
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach file [concat $::cell_lefs $::macro_lefs] {
    read_lef $file
  }
}

proc prepare_design {} {
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl

  # Give M8 and M9 the extraction rules' resistance, which the platform leaves out
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_clock_layer-$::max_signal_layer
}

proc read_stage {file} {
  read_libraries
  read_db $::build_dir/$file
  prepare_design
}

# Read the functional constraints and fail on any name that matches nothing
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::sdc_file
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*STA-\d+\].*not found.*$} $log]
  if {[llength $unmatched]} {
    error "constraints name objects that do not exist:\n[join $unmatched \n]"
  }

  # Free the test pins, so that repair also sees the scan shift paths
  unset_case_analysis [get_ports {test_mode scan_en}]

  # Time the test pins for hold only, because both are static in every sign-off mode and
  # their setup to ten thousand flops at the core period would swamp timing repair.
  set_false_path -setup -from [get_ports {test_mode scan_en}]
}

proc write_stage {file} {
  write_db $::build_dir/$file.tmp
  file rename -force $::build_dir/$file.tmp $::build_dir/$file
  puts "Wrote $::build_dir/$file"
}

# Fail on a macro outside the core, off the manufacturing grid, unfixed or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "Macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Fail on an endpoint that no clock or port budget reaches
# Scan inputs stay open until the chains are stitched, so open SI pins are the one kind of endpoint let through.
proc check_constrained {} {
  set open_scan 0
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm SI]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
      incr open_scan
    }
  }
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  set scan_inputs 0
  set faults {}
  foreach line [split $log \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} continue
    if {[string match */SI $name]} {
      incr scan_inputs
    } else {
      lappend faults $name
    }
  }
  if {$scan_inputs > $open_scan} {
    lappend faults "[expr {$scan_inputs - $open_scan}] unconstrained scan inputs are connected"
  }
  if {[llength $faults]} {
    error "check_setup found [llength $faults] problems:\n[join [lrange $faults 0 19] \n]"
  }
  puts "Constraints: check_setup is clean apart from $open_scan open scan inputs"
}

# Fail on a supply pin that is on no net, and on a grid in pieces or with cells off it
# Before legalization cells sit off the rails, so the grid is checked at the grid stage and after detailed placement.
proc check_supplies {{on_rails 1}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are on no net, such as [join [lrange $open 0 4] {, }]"
  }
  puts "Supplies: every supply pin is on a net"
  if {$on_rails} {
    foreach net {VDD VSS} {
      check_power_grid -net $net -error_file $::build_dir/reports/grid_$net.rpt
    }
    puts "Supplies: both grids are in one piece and reach every instance"
  }
}

# Clock tree report

# Return the late arrival of the rising clock edge at a register clock pin, in ps
# Arrivals are read from the timing graph, so the timer must have run (worst_slack does that).
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Return the count, least, mean and greatest of a list of times
proc spread {times} {
  if {![llength $times]} {
    return {0 0 0 0}
  }
  set total [tcl::mathop::+ {*}$times]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [expr {$total / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# Return the clock pin of the register that owns a pin
proc register_clock_pin {pin} {
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

# Return the register clock pins at both ends of the paths between two clocks, launching side first
# The endpoint of each path counts once, with its worst startpoint, and paths to or from ports are left out.
proc crossing_clock_pins {from to} {
  set launch {}
  set capture {}
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {[$start is_top_level_port] || [$end is_top_level_port]} continue
    foreach pin [list $start $end] side {launch capture} {
      set clock_pin [register_clock_pin $pin]
      if {$clock_pin ne ""} {
        dict set $side [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [list [dict values $launch] [dict values $capture]]
}

# Return the mean arrival of each clock at the registers between the two clocks
proc crossing_means {first second} {
  sta::worst_slack_cmd max
  set at_first {}
  set at_second {}
  lassign [crossing_clock_pins $first $second] launch capture
  lappend at_first {*}$launch
  lappend at_second {*}$capture
  lassign [crossing_clock_pins $second $first] launch capture
  lappend at_second {*}$launch
  lappend at_first {*}$capture
  set first_times [lmap pin [lsort -unique $at_first] { clock_arrival $pin }]
  set second_times [lmap pin [lsort -unique $at_second] { clock_arrival $pin }]
  return [list [spread $first_times] [spread $second_times]]
}

# Write insertion delay and skew for each clock, and between the clocks at their crossing
proc clock_report {file} {
  sta::worst_slack_cmd max
  set channel [open $file w]
  puts $channel "# Clock tree report, written by scripts/clock_report.tcl"
  puts $channel "# Late arrival of the rising edge at register clock pins, slow corner, ps"
  puts $channel [format "%-10s %-7s %6s %8s %8s %8s %8s" clock sinks count min mean max spread]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set flops {}
    set macros {}
    foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins]] {
      if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        lappend macros [clock_arrival $pin]
      } else {
        lappend flops [clock_arrival $pin]
      }
    }
    foreach kind {flops macros} {
      lassign [spread [set $kind]] count least mean most
      puts $channel [format "%-10s %-7s %6d %8.1f %8.1f %8.1f %8.1f" $name $kind $count $least $mean $most [expr {$most - $least}]]
      puts [format "Clock %s: %d %s, insertion %.1f to %.1f ps, mean %.1f" $name $count $kind $least $most $mean]
    }
  }

  # Compare the clocks at the registers that exchange data
  set names [lmap clock [get_clocks *] { get_name $clock }]
  if {[llength $names] == 2} {
    lassign $names first second
    lassign [crossing_means $first $second] first_spread second_spread
    puts $channel ""
    puts $channel "# Registers on paths between $first and $second"
    puts $channel [format "%-10s %6s %8s %8s %8s" clock count min mean max]
    foreach name $names values [list $first_spread $second_spread] {
      puts $channel [format "%-10s %6d %8.1f %8.1f %8.1f" $name {*}$values]
    }
    set offset [expr {[lindex $second_spread 2] - [lindex $first_spread 2]}]
    puts $channel [format "crossing skew (%s mean minus %s mean): %.1f ps" $second $first $offset]
    puts [format "Crossing: %s mean %.1f ps, %s mean %.1f ps, skew %.1f ps" \
      $first [lindex $first_spread 2] $second [lindex $second_spread 2] $offset]
  }

  # Add the timer's own skew between related registers
  puts $channel ""
  close $channel
  utl::redirectFileAppendBegin $file
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  utl::redirectFileEnd
}

# Report on a stage database when run on its own
if {[info exists ::env(CLOCK_DB)]} {
  source [file join [file dirname [info script]] .. flow library.tcl]
  read_stage $::env(CLOCK_DB)
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  clock_report $::env(CLOCK_REPORT)
  puts "Wrote $::env(CLOCK_REPORT)"
}

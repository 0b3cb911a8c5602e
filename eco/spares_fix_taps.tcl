# Spare fix taps on revision 1.2
source [file join [file dirname [file normalize [info script]]] .. flow library.tcl]
source $flow_dir/corners.tcl
set work_dir $::env(SPARES_FIX_DIR)
set database $::env(SPARES_FIX_BASE_DB)
set spef $::env(SPARES_FIX_BASE_SPEF)

# Read revision 1.2 with its extracted wires, for timing at SS
read_corner_libraries
read_db $database
prepare_design
set ::clock_tree_built 1
read_constraints
read_spef -corner slow $spef
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "Revision 1.2: [file tail $database] and [file tail $spef] at SS"

# Read the connection list, keeping the database's escaped names as written
set channel [open $::env(SPARES_FIX_CONNECTIONS)]
set rows {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] < 4 || [lindex $fields 0] ni {input output}} {
    error "unparsed connection line: $line"
  }
  lappend rows $fields
}
close $channel

# Return an instance pin by its database name, or fail
proc find_pin {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> instance_name pin_name]} {
    error "no instance/pin in $name"
  }
  set instance [$::block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "no instance $instance_name in the database"
  }
  set pin [$instance findITerm $pin_name]
  if {$pin eq "NULL"} {
    error "no pin $pin_name on $instance_name"
  }
  return $pin
}

# Return the latest arrival and the earliest required time at a pin, in ps, at SS
proc pin_times {pin} {
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  set sta_pin [sta::find_pin $name]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    error "timing has no pin $name"
  }
  set arrival -1e30
  set required 1e30
  foreach edge {rise fall} {
    set edge_arrival [get_property $sta_pin arrival_max_$edge]
    set edge_slack [get_property $sta_pin slack_max_$edge]
    if {![string is double -strict $edge_arrival] || ![string is double -strict $edge_slack] || abs($edge_slack) > 1e20} {
      error "no setup timing at $name"
    }
    set arrival [expr {max($arrival, $edge_arrival)}]
    set required [expr {min($required, $edge_arrival + $edge_slack)}]
  }
  return [list $arrival $required [get_property $sta_pin slack_max]]
}

proc pin_place {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    set box [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Check every net and pin, and record each tap's place and timing
# An input taps its net at the driver pin, and an output reaches the loads that move to it.
set taps {}
set nets 0
set moved 0
foreach fields $rows {
  lassign $fields direction port net_name driver_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name for $port in the database"
  }
  set driver [find_pin $driver_name]
  if {[$driver getNet] ne $net} {
    error "$driver_name is not on $net_name"
  }
  incr nets
  if {$direction eq "input"} {
    lappend taps [list input $port $driver_name {*}[pin_place $driver] {*}[pin_times $driver] [[[$driver getInst] getMaster] getName]]
    continue
  }
  set loads [lrange $fields 4 end]
  if {![llength $loads]} {
    error "output $port moves no load"
  }
  foreach load_name $loads {
    set load [find_pin $load_name]
    if {[$load getNet] ne $net} {
      error "$load_name is not on $net_name"
    }
    lappend taps [list output $port $load_name {*}[pin_place $load] {*}[pin_times $load] [[[$load getInst] getMaster] getName]]
    incr moved
  }
}
puts "Connections: $nets nets and their driver pins found, $moved loads to move found on their nets"

# Write the taps for the reach check
set channel [open $work_dir/spares_fix_taps.txt w]
puts $channel "# direction port pin x_um y_um arrival_ps required_ps slack_ps cell, setup at SS on revision 1.2"
foreach tap $taps {
  puts $channel [format "%s %s %s %.3f %.3f %.1f %.1f %.1f %s" {*}$tap]
}
close $channel

# Report the joined paths: the latest input arrival against the earliest required time of a moved load
set latest {}
set earliest {}
foreach tap $taps {
  lassign $tap direction port pin x y arrival required slack master
  if {$direction eq "input" && ($latest eq "" || $arrival > [lindex $latest 1])} {
    set latest [list $pin $arrival]
  }
  if {$direction eq "output" && ($earliest eq "" || $required < [lindex $earliest 1])} {
    set earliest [list $pin $required]
  }
}
puts [format "Taps: latest input arrival %.1f ps at %s, earliest required time %.1f ps at %s" \
  [lindex $latest 1] [lindex $latest 0] [lindex $earliest 1] [lindex $earliest 0]]
puts [format "Taps: %.1f ps between them for the fix's logic and wires" [expr {[lindex $earliest 1] - [lindex $latest 1]}]]
foreach {label pin} [list "latest input" [lindex $latest 0] "earliest required" [lindex $earliest 0]] {
  puts "Worst ctl_clk setup path through the $label tap:"
  report_checks -through [sta::find_pin $pin] -path_delay max -corner slow -format end -digits 1
}
puts "Wrote $work_dir/spares_fix_taps.txt"

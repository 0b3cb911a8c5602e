# Spare fix timing in place
set work_dir $::env(SPARES_FIX_DIR)
set liberty $::env(SPARES_LIBERTY)

# Read the mapped fix on its own, at SS
read_liberty $liberty
read_verilog $work_dir/spares_fix_case_mapped.v
link_design spares_fix_case

# Read the wire's resistance and capacitance per um, the signal values of the platform's set_wire_rc, from its text
# because that command needs a technology
set channel [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rc_text [read $channel]
close $channel
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_resistance wire_capacitance]} {
  error "no signal set_wire_rc in setRC.tcl"
}

# Return the rows of a file, leaving out comments, and fail on a short line
proc read_rows {file fields} {
  set channel [open $file]
  set rows {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set row [regexp -all -inline {\S+} $line]
    if {[llength $row] < $fields} {
      error "unparsed line in $file: $line"
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

# Load every net of the fix with its wire, as long as the assignment of its cells to spares makes it
# SPARES_FIX_INTERNAL_UM, when given, replaces the length of the nets inside the fix.
set lengths {}
set wire_delays {}
foreach row [read_rows $work_dir/spares_fix_assignment.txt 3] {
  switch [lindex $row 0] {
    net { dict set lengths [lindex $row 1] [lindex $row 2] }
    wire { dict set wire_delays [lindex $row 1] [lindex $row 2] }
  }
}
set drive {}
foreach row [read_rows $work_dir/spares_drive.txt 3] {
  dict set drive [lindex $row 0] [lrange $row 1 2]
}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set internal_lengths {}
dict for {net length} $lengths {
  if {![dict exists $ports $net]} {
    if {[info exists ::env(SPARES_FIX_INTERNAL_UM)]} {
      set length $::env(SPARES_FIX_INTERNAL_UM)
    }
    lappend internal_lengths $length
  }
  set_load [expr {$wire_capacitance * $length}] [get_nets $net]
}
set internal [llength $internal_lengths]
if {!$internal} {
  error "no net inside the fix in spares_fix_assignment.txt"
}
set_input_transition 50 [all_inputs]

# Time the fix in place: each input arrives as its tap does plus the Elmore delay of its new wire from the
# tap's driver (spares_fix_assign.py), and each output drives its wire and moved loads, required by the
# earliest of them
set period 10000
create_clock -name virtual -period $period
set arrivals {}
set requireds {}
set load_capacitance {}
foreach row [read_rows $work_dir/spares_fix_taps.txt 9] {
  lassign $row direction port pin x y arrival required slack master
  if {![dict exists $lengths $port] || ![dict exists $drive $master]} {
    error "no length or drive for the tap $port at $pin"
  }
  lassign [dict get $drive $master] resistance capacitance
  set length [dict get $lengths $port]
  if {$direction eq "input"} {
    if {![dict exists $wire_delays $port]} {
      error "no wire delay for the input $port"
    }
    dict set arrivals $port [expr {$arrival + [dict get $wire_delays $port]}]
  } else {
    if {![dict exists $requireds $port] || $required < [dict get $requireds $port]} {
      dict set requireds $port $required
    }
    if {![dict exists $load_capacitance $port]} {
      dict set load_capacitance $port 0.0
    }
    dict set load_capacitance $port [expr {[dict get $load_capacitance $port] + $capacitance}]
  }
}
dict for {port direction} $ports {
  if {[dict exists $arrivals $port]} {
    set_input_delay [dict get $arrivals $port] -clock virtual [get_ports $port]
  } elseif {[dict exists $requireds $port]} {
    set_output_delay [expr {$period - [dict get $requireds $port]}] -clock virtual [get_ports $port]
    set_load -pin_load [dict get $load_capacitance $port] [get_ports $port]
  } else {
    error "port $port has no tap"
  }
}
set paths [find_timing_paths -path_delay max -group_path_count 1]
if {![llength $paths]} {
  error "no path through the mapped fix"
}
set slack [get_property [lindex $paths 0] slack]
report_checks -path_delay max -format full -fields {cap} -digits 1
puts [format "Logic: %d nets inside the fix, %.1f um long on average, and the %d tap nets as the assignment places them" \
  $internal [expr {[::tcl::mathop::+ {*}$internal_lengths] / $internal}] [dict size $ports]]
puts [format "Logic: the joined ctl_clk paths through the fix have %.1f ps of setup slack at SS" $slack]
if {$slack < 0} {
  error "spare fix timing FAIL: the joined paths through the fix have $slack ps of slack"
}
puts "Logic: PASS"

# Spare fix logic delay
source [file join [file dirname [file normalize [info script]]] spares_settings.tcl]
set work_dir $::env(SPARES_FIX_DIR)
set liberty $::env(SPARES_LIBERTY)

# Read the mapped fix on its own, at SS
read_liberty $liberty
read_verilog $work_dir/spares_fix_case_mapped.v
link_design spares_fix_case

# Load every net with a wire of one cluster pitch, or of SPARES_FIX_INTERNAL_UM
# The fix's cells come from neighbouring clusters, so a net inside it spans about one pitch. The wire's
# capacitance per um is the signal value of the platform's set_wire_rc, read from its text because that
# command needs a technology.
set channel [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rc_text [read $channel]
close $channel
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_resistance wire_capacitance]} {
  error "no signal set_wire_rc in setRC.tcl"
}
set internal_length [expr {[info exists ::env(SPARES_FIX_INTERNAL_UM)] ? $::env(SPARES_FIX_INTERNAL_UM) : $spare_pitch}]
set internal_load [expr {$wire_capacitance * $internal_length}]
set_load $internal_load [get_nets *]
set_input_transition 50 [all_inputs]

# Time the fix in place: each input arrives as its tap does plus its new wire, and each output is required
# as its earliest moved load is less its new wire
set period 10000
create_clock -name virtual -period $period
set arrivals {}
set requireds {}
set channel [open $work_dir/spares_fix_reach.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign [regexp -all -inline {\S+} $line] direction port pin length delay arrival required
  if {![string is double -strict $delay]} {
    error "unparsed line in spares_fix_reach.txt: $line"
  }
  if {$direction eq "input"} {
    dict set arrivals $port [expr {$arrival + $delay}]
  } elseif {![dict exists $requireds $port] || $required - $delay < [dict get $requireds $port]} {
    dict set requireds $port [expr {$required - $delay}]
  }
}
close $channel
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $arrivals $name]} {
    set_input_delay [dict get $arrivals $name] -clock virtual $port
  } elseif {[dict exists $requireds $name]} {
    set_output_delay [expr {$period - [dict get $requireds $name]}] -clock virtual $port
  } else {
    error "port $name has no tap"
  }
}
set paths [find_timing_paths -path_delay max -group_path_count 1]
if {![llength $paths]} {
  error "no path through the mapped fix"
}
set slack [get_property [lindex $paths 0] slack]
report_checks -path_delay max -format full -digits 1
puts [format "Logic: each net inside the fix loaded with %.2f fF (%.0f um of wire)" $internal_load $internal_length]
puts [format "Logic: the joined ctl_clk paths through the fix have %.1f ps of setup slack at SS" $slack]
if {$slack < 0} {
  error "spare fix timing FAIL: the joined paths through the fix have $slack ps of slack"
}
puts "Logic: PASS"

# Spare fix reach on release 1.3
source [file join [file dirname [file normalize [info script]]] spares_settings.tcl]
set work_dir $::env(SPARES_FIX_DIR)
set database $::env(SPARES_FIX_DB)
set spare_list $::env(SPARES_FIX_LIST)

# Reach of the fix
# A cluster stands in every grid cell of spare_pitch, near its centre. The tapped registers fill the south band's
# first row of grid cells, so the clusters of that row lie within half a pitch of the taps' box and those of the
# next row up within one and a half pitches. The reach takes both rows.
set reach [expr {[info exists ::env(SPARES_FIX_REACH)] ? $::env(SPARES_FIX_REACH) : 1.5 * $spare_pitch}]

# Read the wire's resistance and capacitance per um, the signal values of the platform's set_wire_rc
set channel [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rc_text [read $channel]
close $channel
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_resistance wire_capacitance]} {
  error "no signal set_wire_rc in setRC.tcl"
}

# Return the whitespace-separated fields of a file's lines, leaving out comments, and fail on a short line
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
  if {![llength $rows]} {
    error "no line in $file"
  }
  return $rows
}

proc stem {master} {
  regsub {_ASAP7_75t_\w+$} $master {}
}

# Read release 1.3's placed database
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "Release 1.3: [file tail $database], spare list [file tail $spare_list]"

# Read the spare list and find each spare in the database, at its place
set spares {}
foreach row [read_rows $spare_list 5] {
  lassign $row name master x y cluster
  if {![string is double -strict $x] || ![string is double -strict $y]} {
    error "unparsed place in $spare_list: $row"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name is not in the database"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "spare $name is [[$inst getMaster] getName] in the database, $master in the list"
  }
  set box [$inst getBBox]
  set margin [expr {0.01 * $dbu}]
  if {$x * $dbu < [$box xMin] - $margin || $x * $dbu > [$box xMax] + $margin ||
      $y * $dbu < [$box yMin] - $margin || $y * $dbu > [$box yMax] + $margin} {
    error "spare $name lies at [$box xMin] [$box yMin] in the database, not at $x $y um"
  }
  lappend spares [list $name [stem $master] $master $x $y $cluster]
}
puts "Spares: [llength $spares] in the list, every one found at its place"

# Read the taps, and find each tapped pin in release 1.3
set taps {}
set tap_rows [read_rows $work_dir/spares_fix_taps.txt 9]
foreach row $tap_rows {
  lassign $row direction port pin_name
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term]} {
    error "unparsed tap $pin_name"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
    error "tapped pin $pin_name is not in release 1.3"
  }
  lassign [[$inst findITerm $term] getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend taps [list $direction $port $pin_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] {*}[lrange $row 5 7]]
}

# Take the box of the taps
set x_values [lmap tap $taps { lindex $tap 3 }]
set y_values [lmap tap $taps { lindex $tap 4 }]
lassign [list [tcl::mathfunc::min {*}$x_values] [tcl::mathfunc::min {*}$y_values] \
  [tcl::mathfunc::max {*}$x_values] [tcl::mathfunc::max {*}$y_values]] box_x0 box_y0 box_x1 box_y1
set centre_x [expr {([::tcl::mathop::+ {*}$x_values]) / [llength $x_values]}]
set centre_y [expr {([::tcl::mathop::+ {*}$y_values]) / [llength $y_values]}]
puts [format "Taps: %d pins in the box %.1f %.1f to %.1f %.1f um" [llength $taps] $box_x0 $box_y0 $box_x1 $box_y1]

# Find the clusters whose centre lies within the reach of the box, by Manhattan distance
set cluster_spares {}
foreach spare $spares {
  dict lappend cluster_spares [lindex $spare 5] $spare
}
set in_reach {}
set reach_rows {}
dict for {cluster members} $cluster_spares {
  set x [expr {[::tcl::mathop::+ {*}[lmap spare $members { lindex $spare 3 }]] / [llength $members]}]
  set y [expr {[::tcl::mathop::+ {*}[lmap spare $members { lindex $spare 4 }]] / [llength $members]}]
  set distance [expr {max(0.0, $box_x0 - $x, $x - $box_x1) + max(0.0, $box_y0 - $y, $y - $box_y1)}]
  if {$distance <= $reach} {
    lappend reach_rows [list $cluster $x $y $distance [regsub {.*_ASAP7_75t_} [lindex $members 0 2] {}]]
    dict set in_reach $cluster 1
  }
}
puts [format "Reach: %.1f um, %d of %d clusters" $reach [llength $reach_rows] [dict size $cluster_spares]]
foreach row [lsort -real -index 3 $reach_rows] {
  puts [format "  cluster %-6s at %6.1f %6.1f um, %5.1f um from the taps, %s" {*}$row]
}

# Compare the spares in reach with the mapped fix, kind by kind
set mapped {}
foreach row [read_rows $work_dir/spares_fix_case_counts.txt 2] {
  dict set mapped {*}$row
}
set faults {}
set used {}
puts [format "  %-10s %6s %6s  result" kind mapped reach]
foreach kind [lsort [dict keys $mapped]] {
  set candidates {}
  foreach spare $spares {
    lassign $spare name spare_stem master x y cluster
    if {$spare_stem eq $kind && [dict exists $in_reach $cluster]} {
      lappend candidates [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $spare]
    }
  }
  set need [dict get $mapped $kind]
  set result [expr {[llength $candidates] >= $need ? "PASS" : "FAIL"}]
  puts [format "  %-10s %6d %6d  %s" $kind $need [llength $candidates] $result]
  if {$result eq "FAIL"} {
    lappend faults "$kind: $need mapped, [llength $candidates] in reach"
  }

  # Use the spares nearest the taps' centre
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$need - 1}]] {
    lappend used [lindex $candidate 1]
  }
}

# Read the drive of every cell: the weakest mapped kind drives each output, and the largest mapped input
# ends each input's wire
set drive {}
foreach row [read_rows $work_dir/spares_drive.txt 3] {
  dict set drive [lindex $row 0] [lrange $row 1 2]
}
set spare_resistance 0.0
set spare_capacitance 0.0
dict for {master values} $drive {
  if {[dict exists $mapped [stem $master]] && [string match *_ASAP7_75t_R $master]} {
    lassign $values resistance capacitance
    set spare_resistance [expr {max($spare_resistance, $resistance)}]
    set spare_capacitance [expr {max($spare_capacitance, $capacitance)}]
  }
}
if {$spare_resistance == 0.0} {
  error "no drive for the mapped kinds in spares_drive.txt"
}

# Return the Elmore delay of a wire of length L driven through R and ending on one input pin C:
# R (c L + C) + r L (c L / 2 + C)
proc wire_delay {length resistance capacitance} {
  set wire_c [expr {$::wire_capacitance * $length}]
  set wire_r [expr {$::wire_resistance * $length}]
  expr {$resistance * ($wire_c + $capacitance) + $wire_r * ($wire_c / 2.0 + $capacitance)}
}

# Estimate each tap's new wire at SS, to the farthest used spare
# An input's wire also loads its existing driver, which slows the tapped net's own paths by the driver's
# resistance times the added capacitance.
set longest {}
set tightest {}
set channel [open $work_dir/spares_fix_reach.txt w]
puts $channel "# direction port pin length_um wire_delay_ps arrival_ps required_ps"
foreach tap $taps {
  lassign $tap direction port pin x y arrival required slack
  set master [lindex [lsearch -exact -inline -index 2 $tap_rows $pin] 8]
  if {![dict exists $drive $master]} {
    error "no drive for $master of $pin in spares_drive.txt"
  }
  lassign [dict get $drive $master] resistance capacitance
  set farthest {}
  foreach spare $used {
    set length [expr {abs([lindex $spare 3] - $x) + abs([lindex $spare 4] - $y)}]
    if {$farthest eq "" || $length > [lindex $farthest 0]} {
      set farthest [list $length [lindex $spare 0]]
    }
  }
  lassign $farthest length spare_name
  if {$direction eq "input"} {
    set delay [wire_delay $length $resistance $spare_capacitance]
    set added [expr {$resistance * ($wire_capacitance * $length + $spare_capacitance)}]
  } else {
    set delay [wire_delay $length $spare_resistance $capacitance]
    set added 0.0
  }
  puts $channel [format "%s %s %s %.1f %.1f %.1f %.1f" $direction $port $pin $length $delay $arrival $required]
  set entry [list $length $delay $slack [expr {$slack - $added}] $pin $spare_name $added]
  if {$longest eq "" || $length > [lindex $longest 0]} {
    set longest $entry
  }
  if {$tightest eq "" || [lindex $entry 3] < [lindex $tightest 3]} {
    set tightest $entry
  }
}
close $channel
puts [format "Wire: r %.4g kohm/um and c %.4g fF/um (setRC.tcl), spare driver %.2f kohm and spare pin %.2f fF (SS Liberty)" \
  $wire_resistance $wire_capacitance $spare_resistance $spare_capacitance]
puts [format "Wire: longest %.1f um, %s to %s, %.1f ps at SS, the paths through %s have %.1f ps of slack" \
  [lindex $longest 0] [lindex $longest 5] [lindex $longest 4] [lindex $longest 1] [lindex $longest 4] [lindex $longest 2]]
puts [format "Wire: tightest existing paths at %s, %.1f ps of slack less %.1f ps for the added load, %.1f ps left" \
  [lindex $tightest 4] [lindex $tightest 2] [lindex $tightest 6] [lindex $tightest 3]]
if {[lindex $tightest 3] < 0} {
  lappend faults [format "the new wire at %s makes its paths' slack %.1f ps" [lindex $tightest 4] [lindex $tightest 3]]
}
set channel [open $work_dir/spares_fix_used.txt w]
puts $channel "# instance cell x_um y_um cluster, the spares nearest the taps' centre, kind by kind"
foreach spare $used {
  puts $channel "[lindex $spare 0] [lindex $spare 2] [lindex $spare 3] [lindex $spare 4] [lindex $spare 5]"
}
close $channel

if {[llength $faults]} {
  error "spare fix reach FAIL:\n  [join $faults "\n  "]"
}
puts "Reach: PASS, the clusters in reach hold the mapped fix, and its wires leave the tapped paths positive slack"

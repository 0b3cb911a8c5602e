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
foreach row [read_rows $work_dir/spares_fix_taps.txt 9] {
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
puts [format "  %-10s %6s %6s  result" kind mapped reach]
foreach kind [lsort [dict keys $mapped]] {
  set candidates {}
  foreach spare $spares {
    lassign $spare name spare_stem master x y cluster
    if {$spare_stem eq $kind && [dict exists $in_reach $cluster]} {
      lappend candidates $spare
    }
  }
  set need [dict get $mapped $kind]
  set result [expr {[llength $candidates] >= $need ? "PASS" : "FAIL"}]
  puts [format "  %-10s %6d %6d  %s" $kind $need [llength $candidates] $result]
  if {$result eq "FAIL"} {
    lappend faults "$kind: $need mapped, [llength $candidates] in reach"
  }
}

# Write the taps' places on release 1.3 and the spares in reach, for the assignment of the fix's cells
set channel [open $work_dir/spares_fix_reach.txt w]
puts $channel "# direction port pin x_um y_um, on release 1.3"
foreach tap $taps {
  puts $channel [format "%s %s %s %.3f %.3f" {*}[lrange $tap 0 4]]
}
close $channel
set channel [open $work_dir/spares_fix_reach_spares.txt w]
puts $channel "# instance cell x_um y_um cluster, the spares within reach"
foreach spare $spares {
  lassign $spare name spare_stem master x y cluster
  if {[dict exists $in_reach $cluster]} {
    puts $channel "$name $master $x $y $cluster"
  }
}
close $channel

if {[llength $faults]} {
  error "spare fix reach FAIL:\n  [join $faults "\n  "]"
}
puts "Reach: PASS, the clusters in reach hold the mapped fix"

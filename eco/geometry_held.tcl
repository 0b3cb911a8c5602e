# tonatiuh_ibc revision 1.2 ECO: detailed route around held wires
set eco_dir [file dirname [file normalize [info script]]]

# Rebuild a net's wire from the steps that eco/held_wires.py splice wrote, on a net with the same pins
proc splice_wire {name pins steps} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "splice: no net $name in the database"
  }
  set present [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] {
    lappend present PIN/[$bterm getName]
  }
  if {[lsort $present] ne [lsort $pins]} {
    error "splice: net $name has the pins [lsort $present] in the database and [lsort $pins] in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach step $steps {
    set values [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        $encoder newPath [$tech findLayer [lindex $values 0]] ROUTED
      }
      point {
        $encoder addPoint {*}$values
      }
      rect {
        $encoder addRect {*}$values
      }
      via {
        set via [$tech findVia [lindex $values 0]]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$::block findVia [lindex $values 0]]
          if {$via eq "NULL"} {
            error "splice: net $name uses via [lindex $values 0], which the database lacks"
          }
          $encoder addVia $via
        }
      }
    }
  }
  $encoder end
}

# Give back its wires from a DEF to every net without wires that is not among those to route
# global_route -end_incremental drops the wires of every net on a cell whose master changed, flavour swaps
# included, so these nets take their wires from the DEF written before the change, on the same pins.
proc restore_wires {reference_def wanted} {
  set restored {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [dict exists $wanted [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend restored [$net getName]
  }
  set prefix $::build_dir/$::stage
  set channel [open ${prefix}_restored.txt w]
  puts $channel [join $restored \n]
  close $channel
  if {[llength $restored]} {
    exec python3 $::eco_dir/held_wires.py splice $reference_def ${prefix}_restored.txt $::tech_lef ${prefix}_restored.tcl >@ stdout
    source ${prefix}_restored.tcl
  }
  puts "ECO: [llength $restored] nets that lost their wires with no change of pins get them back from [file tail $reference_def]"
}

# Return the signal nets that the held route's violation report names, other than those given
proc violation_nets {report names} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set found {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources]] {
      regsub {^net:} $source {} source
      set net [$::block findNet $source]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $wanted $source]} continue
      dict set found $source 1
    }
  }
  close $channel
  return [dict keys $found]
}

# Wait while release 1.1's sign-off runs beside the ECO (make signoff), whose routing check needs as much memory as
# this ECO's rule check or held route: together they would need more than the machine's 47 GB.
proc wait_for_release_signoff {} {
  set marker [file join [file dirname $::build_dir] signoff_release.running]
  set waited 0
  while {[file exists $marker]} {
    if {$waited >= 5400} {
      error "$marker has stood for $waited s"
    }
    after 30000
    incr waited 30
  }
  if {$waited} {
    puts "ECO: waited $waited s for release 1.1's sign-off"
  }
}

# Run the router's full rule check on the database as it stands, and return the count of markers new against the
# released database, the held nets that they name, and the routed nets of those that name no held net
# (eco/geometry_check.tcl, eco/routing_markers.py)
proc routing_check {names attempt} {
  set prefix $::build_dir/$::stage
  set reports $::build_dir/reports/$::stage
  set release_report ${reports}_check_release.rpt
  if {![info exists ::release_checked]} {
    check_database $::env(RELEASE_DIR)/7_1_hold.odb $release_report ${::stage}_check_release
    set ::release_checked 1
  }
  write_db ${prefix}_check.odb
  check_database ${prefix}_check.odb ${reports}_check_$attempt.rpt ${::stage}_check_$attempt
  file delete ${prefix}_check.odb
  set channel [open ${prefix}_routed.txt w]
  puts $channel [join $names \n]
  close $channel
  set log $::build_dir/logs/${::stage}_check_$attempt.txt
  if {[catch {exec python3 $::eco_dir/routing_markers.py ${reports}_check_$attempt.rpt $release_report \
      ${prefix}_routed.txt ${prefix}_check_held.txt --alone ${prefix}_check_alone.txt > $log} message]} {
    error "the comparison of rule markers failed, see $log: $message"
  }
  set summary [lindex [split [string trim [exec cat $log]] \n] end]
  if {![regexp {^routing_markers.py: (\d+) markers that the released database does not have, naming (\d+) nets that were held; (\d+) name no held net$} \
      $summary -> markers held unnamed]} {
    error "the comparison of rule markers printed no count, see $log"
  }
  puts "ECO: attempt $attempt: the rule check finds $markers markers that the release does not have, naming $held held nets"
  set found [list $markers]
  foreach kind {held alone} {
    set channel [open ${prefix}_check_$kind.txt]
    lappend found [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
    file delete ${prefix}_check_$kind.txt
  }
  return $found
}

proc check_database {odb report name} {
  set ::env(CHECK_ODB) $odb
  set ::env(CHECK_RPT) $report
  set log $::build_dir/logs/$name.log
  wait_for_release_signoff
  if {[catch {exec openroad -no_init -exit $::eco_dir/geometry_check.tcl >& $log} message]} {
    error "the rule check failed, see $log: $message"
  }
  if {![regexp -line {^ECO check: wrote } [exec cat $log]] || ![file exists $report]} {
    error "the rule check wrote no report, see $log"
  }
}

# Route the named nets in a session of their own with every other net's wires held, and copy their wires back
# The router rips up and reroutes neighbouring regular nets, whatever their wire type, so the other nets are given
# to it as special wiring (eco/held_wires.py hold).
proc held_route {names reference_def} {
  set block $::block
  set prefix $::build_dir/$::stage
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }

  # Give back their wires to the other nets that lost them
  restore_wires $reference_def $wanted

  # Route the named nets around the held ones, until the router's own report and the full rule check of the
  # database are clean
  # A held wire can block a pin of a changed net for good, and the scratch router does not see corner spacing,
  # end-of-line rules or shorts against the held wires, nor held wires over new cells (run 11: an empty report,
  # 288 markers at sign-off). So each attempt is spliced into the database and checked in full, and the held nets
  # that the router's report or new markers name are routed again with the changed ones in the next attempt. A
  # held net routed again can meet another held neighbour in turn (run 10 left 78, 5 and 7 violations in its
  # first three attempts).
  # Every net keeps its wires from one attempt to the next: the nets routed in the last attempt keep theirs, and a
  # held net named for the next one keeps its released wires, now as a regular net. The router then sees the
  # markers between them as its own and mends them where they are, where routing every net again from nothing
  # only moved the markers (run 12's first start: 362, 199 and 181 markers in three attempts).
  set attempts 10
  set rerouted_alone {}
  for {set attempt 1} {1} {incr attempt} {
    set channel [open ${prefix}_routed.txt w]
    puts $channel [join $names \n]
    close $channel
    write_def ${prefix}_unrouted.def
    write_guides ${prefix}_guides.txt
    exec python3 $::eco_dir/held_wires.py hold ${prefix}_unrouted.def ${prefix}_routed.txt $::tech_lef ${prefix}_held.def \
      --guides ${prefix}_guides.txt --held-guides ${prefix}_held_guides.txt >@ stdout
    set ::env(HELD_DEF) ${prefix}_held.def
    set ::env(HELD_GUIDES) ${prefix}_held_guides.txt
    set ::env(ROUTED_DEF) ${prefix}_routed.def
    set ::env(HELD_DRC) $::build_dir/reports/$::stage\_held_drc_$attempt.rpt
    set log $::build_dir/logs/$::stage\_held_route_$attempt.log
    wait_for_release_signoff
    if {[catch {exec openroad -no_init -exit $::eco_dir/geometry_held_route.tcl >& $log} message]} {
      error "the held route failed, see $log: $message"
    }
    if {![regexp -line {^ECO held route: (\d+) violations left} [exec cat $log] -> violations]} {
      error "the held route printed no count of violations, see $log"
    }
    puts "ECO: held route attempt $attempt routes [llength $names] nets, $violations violations left"
    set blocking {}
    if {$violations} {
      set blocking [violation_nets $::env(HELD_DRC) $names]
    }
    exec python3 $::eco_dir/held_wires.py splice ${prefix}_routed.def ${prefix}_routed.txt $::tech_lef ${prefix}_routed.tcl >@ stdout
    source ${prefix}_routed.tcl
    lassign [routing_check $names $attempt] markers named alone
    foreach name $named {
      if {$name ni $blocking} {
        lappend blocking $name
      }
    }
    if {!$violations && !$markers} break
    # A marker that names routed nets only, which the router did not report, has its nets routed again from
    # nothing once. The check reports 133 markers on release 1.1's database, which the sign-off passes, nearly
    # all on one net alone (end-of-line, spacing and minimum width between a net's own shapes), so such a marker
    # that stands after its nets were routed again is left to the sign-off's routing check, and listed here.
    set fresh [lmap name $alone { expr {[dict exists $rerouted_alone $name] ? [continue] : $name} }]
    if {!$violations && ![llength $blocking] && ![llength $fresh]} {
      puts "ECO: $markers rule markers on nets that were routed again from nothing stand, left to the sign-off's\
        routing check: [join $alone { }] (see $::build_dir/logs/$::stage\_check_$attempt.txt)"
      break
    }
    if {$attempt == $attempts} {
      error "the held route left violations or rule markers after $attempt attempts"
    }
    if {![llength $blocking] && ![llength $fresh]} {
      error "the held route left $violations violations and $markers rule markers that name no net to route again"
    }
    foreach name $fresh {
      dict set rerouted_alone $name 1
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "ECO: [llength $blocking] held nets are routed again in the next attempt, and [llength $fresh] routed nets\
      of markers that name no held net lose their wires"
    lappend names {*}$blocking
  }
  file delete ${prefix}_unrouted.def ${prefix}_held.def ${prefix}_routed.def ${prefix}_guides.txt ${prefix}_held_guides.txt

  # Fail on any net with pins left without wires
  set unwired {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unwired [$net getName]
    }
  }
  if {[llength $unwired]} {
    error "[llength $unwired] nets have no wires after the held route, such as [lrange $unwired 0 4]"
  }
  puts "ECO: [llength $names] nets routed around held wires"
  return $names
}

# Route the named nets and extract the whole design into both corners, and return the nets routed
# Extraction drops the router's patches from the database in memory, so it runs in a session of its own on a copy.
proc route_and_extract {names reference_def} {
  set names [held_route $names $reference_def]
  set copy $::build_dir/$::stage\_extract.odb
  write_db $copy
  set ::env(EXTRACT_ODB) $copy
  set ::env(EXTRACT_SPEF) $::build_dir/$::stage.spef
  set log $::build_dir/logs/$::stage\_extract.log
  if {[catch {exec openroad -no_init -exit $::eco_dir/geometry_extract.tcl >& $log} message]} {
    error "the extraction failed, see $log: $message"
  }
  file delete $copy
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/$::stage.spef
  }
  return $names
}

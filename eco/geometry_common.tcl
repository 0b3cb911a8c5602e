# tonatiuh_ibc revision 1.2 ECO: procedures that both ECO stages use

# Give back its width to every released cell that repair made wider and that now overlaps another cell
# A released cell keeps its place. Where the sites beside it are free, a wider cell of the same function fits
# there without moving, so only a cell that would overlap a neighbour, and so have to move, gets its size back.
# held is the list of released cells; before maps each released cell's name to its master and location.
proc restore_widths {held before} {
  set block [ord::get_db_block]
  set widened {}
  foreach inst $held {
    set original [[ord::get_db] findMaster [lindex [dict get $before [$inst getName]] 0]]
    if {[[$inst getMaster] getWidth] != [$original getWidth]} {
      lappend widened [list $inst $original]
    }
  }
  if {![llength $widened]} {
    return [list 0 0]
  }

  # Index every other placed cell by its row, and keep the macros apart
  set rows {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend rows [$box yMin] [list $inst [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  set kept 0
  foreach entry $widened {
    lassign $entry inst original
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set overlap 0
    if {[dict exists $rows $y0]} {
      foreach other [dict get $rows $y0] {
        lassign $other other_inst ox0 ox1
        if {$other_inst ne $inst && $ox0 < $x1 && $ox1 > $x0} {
          set overlap 1
          break
        }
      }
    }
    foreach macro $macros {
      lassign $macro other_inst mx0 my0 mx1 my1
      if {$mx0 < $x1 && $mx1 > $x0 && $my0 < $y1 && $my1 > $y0} {
        set overlap 1
      }
    }
    if {$x1 > [[$block getCoreArea] xMax]} {
      set overlap 1
    }
    if {$overlap} {
      $inst swapMaster $original
      incr restored
    } else {
      incr kept
    }
  }
  return [list $restored $kept]
}

# Route the dropped nets, and route again where the router stops on a pin without an access point
# As in the release's ECO stage, a stop with DRT-1231 on a pin of an untouched cell drops that cell's wires and
# routes again; a stop on the same pin twice, or any other error, fails the stage.
proc eco_detailed_route {} {
  detailed_route -output_drc $::build_dir/reports/$::stage\_drc.rpt -verbose 1
}
proc route_and_extract {} {
  set block $::block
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
      error "ECO detailed route stopped on $inst_name/$term_name after $route_attempts attempts"
    }
    lappend route_reset_pins "$inst_name/$term_name"
    foreach iterm [[$block findInst $inst_name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm isClocked]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "ECO: route attempt $route_attempts stopped on $inst_name/$term_name, routing its cell's nets again"
  }
  set violations 0
  if {[file exists $::build_dir/reports/$::stage\_drc.rpt]} {
    set channel [open $::build_dir/reports/$::stage\_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  puts "ECO routing: $route_attempts attempts, $violations violations left"
  if {$violations} {
    error "ECO detailed route left $violations violations"
  }

  # Extract the new wires and read them into both corners
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$::stage.spef.tmp
  file rename -force $::build_dir/$::stage.spef.tmp $::build_dir/$::stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/$::stage.spef
  }
}

proc slacks {} {
  list [sta::worst_slack_scene [sta::find_scene slow] max] [sta::worst_slack_scene [sta::find_scene fast] min]
}

proc flavourless {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}


# tonatiuh_ibc release 1.3 ECO: spare clusters placed and tied on revision 1.2's database
source [file join [file dirname [file normalize [info script]]] .. flow library.tcl]
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/spares_settings.tcl
set geometry_dir $::env(GEOMETRY_DIR)
set stage 9_0_spares_place

# Read revision 1.2's final database
read_libraries
read_db $geometry_dir/8_geometry.odb
prepare_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

# Record every cell's master and place, fillers aside, for the count of the change
set channel [open $build_dir/reports/spares_geometry_cells.txt w]
set fillers {}
set occupied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[string match FILLER* [$master getName]]} {
    dict lappend fillers [$box yMin] [list $inst [$box xMin] [$box xMax]]
    continue
  }
  puts $channel [list [$inst getName] [$master getName] [$inst getLocation]]
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    error "revision 1.2's database already holds a cell named [$inst getName]"
  }
  if {![$master isBlock]} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
close $channel
puts "Revision 1.2: [llength [$block getInsts]] cells read"

# Find the SRAM halos, each macro grown by the floorplan's halo
set halos {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set grow [dbu $spare_halo]
  lappend halos [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
puts "Keep-outs: [llength $halos] SRAM halos of $spare_halo um"

proc in_halo {x y} {
  foreach halo $::halos {
    lassign $halo x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc in_core {x y} {
  set margin [dbu 1.0]
  expr {$x >= [$::core xMin] + $margin && $x <= [$::core xMax] - $margin && $y >= [$::core yMin] + $margin && $y <= [$::core yMax] - $margin}
}

# Move a cluster centre out of the halos, to the nearest free point along a row or a column
proc free_centre {x y} {
  if {![in_halo $x $y] && [in_core $x $y]} {
    return [list $x $y]
  }
  set step [dbu 0.5]
  for {set distance $step} {$distance <= [dbu $::spare_pitch]} {incr distance $step} {
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
      set nx [expr {$x + $dx * $distance}]
      set ny [expr {$y + $dy * $distance}]
      if {![in_halo $nx $ny] && [in_core $nx $ny]} {
        return [list $nx $ny]
      }
    }
  }
  return {}
}

# Lay the cluster grid over the core
set columns [expr {int(ceil([um [$core dx]] / $spare_pitch))}]
set rows [expr {int(ceil([um [$core dy]] / $spare_pitch))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set centres {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    set centre [free_centre $x $y]
    if {[llength $centre]} {
      lappend centres $centre
    }
  }
}
puts "Clusters: [llength $centres] on a grid of $columns x $rows"

# Add a cluster at the centroid of the control units' cells in each grid cell that holds enough of them
set control {}
foreach inst [$block getInsts] {
  if {![regexp {^([^.]+)\.} [$inst getName] -> unit] || $unit ni $spare_control_units} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cell [list [expr {int(($x - [$core xMin]) / $pitch_x)}] [expr {int(($y - [$core yMin]) / $pitch_y)}]]
  dict lappend control $cell [list $x $y]
}
set added 0
foreach cell [lsort [dict keys $control]] {
  set points [dict get $control $cell]
  if {[llength $points] < $spare_control_cells} continue
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set centre [free_centre [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  if {[llength $centre]} {
    lappend centres $centre
    incr added
  }
}
puts "Clusters: $added more beside the control units, [llength $centres] in all"

# Put the sites that halos cover out of reach
foreach halo $halos {
  lassign $halo x0 y0 x1 y1
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y + [[$row getSite] getHeight] > $y0 && $y < $y1} {
      dict lappend occupied $y [list $x0 $x1]
    }
  }
}

# Index the rows by their lower edge
set row_index {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_index [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Return the free spans of a row, the cells and halos over it taken out
proc free_spans {y} {
  set spans {}
  set taken [lsort -integer -index 0 [expr {[dict exists $::occupied $y] ? [dict get $::occupied $y] : {}}]]
  foreach segment [dict get $::row_index $y] {
    lassign $segment start end orient
    set cursor $start
    foreach interval $taken {
      lassign $interval x0 x1
      if {$x1 <= $cursor || $x0 >= $end} continue
      if {$x0 > $cursor} {
        lappend spans [list $cursor $x0 $start $orient]
      }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$cursor < $end} {
      lappend spans [list $cursor $end $start $orient]
    }
  }
  return $spans
}

# Return the free place nearest a point for a cell, within a radius of rows, whose pins can be reached
# Rows are taken nearest first, and each span from the place nearest the point outwards on both sides, so the
# search stops once nothing closer than the best place is left.
proc nearest_site {x y master radius} {
  set width [$master getWidth]
  set best {}
  set best_distance inf
  set rows {}
  foreach row_y [dict keys $::row_index] {
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy <= $radius} {
      lappend rows [list $dy $row_y]
    }
  }
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry dy row_y
    if {$dy >= $best_distance} break
    foreach span [free_spans $row_y] {
      lassign $span start end origin orient
      set low [expr {$origin + (($start - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
      set high [expr {$origin + (($end - $width - $origin) / $::site_width) * $::site_width}]
      if {$low > $high} continue
      set middle [expr {$origin + (($x - $width / 2 - $origin) / $::site_width) * $::site_width}]
      set middle [expr {min(max($middle, $low), $high)}]
      foreach step [list -$::site_width $::site_width] {
        set left [expr {$step < 0 ? $middle : $middle + $step}]
        while {$left >= $low && $left <= $high} {
          set distance [expr {abs($left + $width / 2 - $x) + $dy}]
          if {$distance >= $best_distance} break
          if {[pins_reachable $master $left $row_y $orient]} {
            set best_distance $distance
            set best [list $left $row_y $orient]
            break
          }
          incr left $step
        }
      }
    }
  }
  return $best
}

# Read which stretches of each M2 track revision 1.2's wires cover
exec openroad -python -exit $eco_dir/spare_access.py $geometry_dir/8_geometry.odb $build_dir/${stage}_m2.tcl >@ stdout
source $build_dir/${stage}_m2.tcl

# Return 1 when an M2 track has a free point for a via between two x values
proc track_free {track x0 x1} {
  if {![dict exists $::spare_m2_cover $track]} {
    return 1
  }
  set cursor $x0
  foreach {start end} [dict get $::spare_m2_cover $track] {
    if {$end < $cursor} continue
    if {$start > $cursor} {
      return 1
    }
    set cursor [expr {$end + 1}]
    if {$cursor > $x1} {
      return 0
    }
  }
  expr {$cursor <= $x1}
}

# Return 1 when an M2 track is free over the whole of a stretch
proc stretch_clear {track x0 x1} {
  if {![dict exists $::spare_m2_cover $track]} {
    return 1
  }
  foreach {start end} [dict get $::spare_m2_cover $track] {
    if {$start <= $x1 && $end >= $x0} {
      return 0
    }
  }
  return 1
}

# Return 1 when a cell placed there meets no wire with its own M2 shapes, and every signal pin has a free M2
# track stretch over one of its M1 shapes
# The scan flop's internal wiring and its SE pin are on M2, and a wire over them is a short that only moving the
# wire mends (run 024's second start: 85 of its 198 new markers). A V1 cut is 18 nm square and must sit inside the pin shape,
# centred on the track.
proc pins_reachable {master left row_y orient} {
  set height [$master getHeight]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach box $shapes {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M2"} continue
    if {$orient eq "MX"} {
      set y0 [expr {$row_y + $height - [$box yMax]}]
      set y1 [expr {$row_y + $height - [$box yMin]}]
    } else {
      set y0 [expr {$row_y + [$box yMin]}]
      set y1 [expr {$row_y + [$box yMax]}]
    }
    foreach track $::spare_m2_tracks {
      if {$track < $y0 - 18} continue
      if {$track > $y1 + 18} break
      if {![stretch_clear $track [expr {$left + [$box xMin]}] [expr {$left + [$box xMax]}]]} {
        return 0
      }
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set reachable 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M1"} continue
        set x0 [expr {$left + [$box xMin] + 9}]
        set x1 [expr {$left + [$box xMax] - 9}]
        if {$orient eq "MX"} {
          set y0 [expr {$row_y + $height - [$box yMax] + 9}]
          set y1 [expr {$row_y + $height - [$box yMin] - 9}]
        } else {
          set y0 [expr {$row_y + [$box yMin] + 9}]
          set y1 [expr {$row_y + [$box yMax] - 9}]
        }
        if {$x0 > $x1 || $y0 > $y1} continue
        foreach track $::spare_m2_tracks {
          if {$track < $y0} continue
          if {$track > $y1} break
          if {[track_free $track $x0 $x1]} {
            set reachable 1
            break
          }
        }
        if {$reachable} break
      }
      if {$reachable} break
    }
    if {!$reachable} {
      return 0
    }
  }
  return 1
}

# Place each cluster's cells, widest first, on the free sites nearest its centre whose pins can be reached
global_route -start_incremental
set tech_masters {}
set placed {}
set cluster_index 0
foreach centre $centres {
  lassign $centre x y
  set cluster [format c%03d $cluster_index]
  incr cluster_index
  set tag [dict get $flavor_tags $spare_flavor]
  foreach {stem count} $spare_mix {
    set master [[ord::get_db] findMaster ${stem}_ASAP7_75t_$tag]
    if {$master eq "NULL"} {
      error "the kit has no ${stem}_ASAP7_75t_$tag"
    }
    for {set index 0} {$index < $count} {incr index} {
      set name ${spare_prefix}_${cluster}_[dict get $spare_kinds $stem]_$index
      set radius [dbu $spare_search_radius]
      set site {}
      while {![llength $site] && $radius <= [dbu $spare_pitch]} {
        set site [nearest_site $x $y $master $radius]
        set radius [expr {2 * $radius}]
      }
      if {![llength $site]} {
        error "no free site for $name within $spare_pitch um of [um $x] [um $y]"
      }
      lassign $site left row_y orient
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus PLACED
      dict lappend occupied $row_y [list $left [expr {$left + [$master getWidth]}]]
      lappend placed [list $inst $cluster]
    }
  }
}
puts "Spares: [llength $placed] cells in $cluster_index clusters"

# Take out the fillers under the spares
set removed 0
foreach entry $placed {
  set box [[lindex $entry 0] getBBox]
  if {![dict exists $fillers [$box yMin]]} continue
  foreach filler [dict get $fillers [$box yMin]] {
    lassign $filler inst x0 x1
    if {$x1 > [$box xMin] && $x0 < [$box xMax]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  dict set fillers [$box yMin] [lmap filler [dict get $fillers [$box yMin]] {
    lassign $filler inst x0 x1
    expr {$x1 > [$box xMin] && $x0 < [$box xMax] ? [continue] : $filler}
  }]
}
puts "Fillers: $removed taken out under the spares"

# Tie every spare input to its cluster's high or low tie cell
set nets {}
foreach entry $placed {
  lassign $entry inst cluster
  foreach {kind pin} {tie_low L tie_high H} {
    if {[string match *_${kind}_* [$inst getName]]} {
      set net [odb::dbNet_create $block ${spare_prefix}_${cluster}_$kind]
      $net setSigType SIGNAL
      [$inst findITerm $pin] connect $net
      dict set nets $cluster $kind $net
    }
  }
}
foreach entry $placed {
  lassign $entry inst cluster
  set stem [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
  set kind [expr {$stem in $spare_tie_high_stems ? "tie_high" : "tie_low"}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    $iterm connect [dict get $nets $cluster $kind]
  }
}
global_connect

# Keep gates and ties out of later repair; flops stay free, because the tree builder stops on a dont_touch flop
# A dont_touch cell is skipped by global_connect, so this follows the supply connection.
foreach entry $placed {
  set inst [lindex $entry 0]
  if {![string match *_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_route -end_incremental
check_placement -verbose
puts "Tie nets: [llength [lsearch -all -inline [lmap net [$block getNets] {$net getName}] ${spare_prefix}_*]] in [dict size $nets] clusters"

write_stage $stage.odb

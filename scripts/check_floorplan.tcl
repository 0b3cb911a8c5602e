# Floorplan and scan targets

# Read the database and flow settings, by default the placed design and the flow's own
set repository [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$repository/build/tonatiuh_ibc/5_place.odb"}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$repository/flow/settings.tcl"}]
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) [file dirname $database]
}
source $settings
puts "Checking $database against $settings"
read_db $database

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc verdict {name faults} {
  if {[llength $faults]} {
    puts "FAIL $name"
    foreach fault [lrange $faults 0 9] {
      puts "     $fault"
    }
    if {[llength $faults] > 10} {
      puts "     and [expr {[llength $faults] - 10}] more"
    }
    incr ::failed
  } else {
    puts "PASS $name"
    incr ::passed
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Spare cells, checked only when SPARE_LIST names their list
# Every figure of cells below then leaves the spares out and prints them apart.
set spare_check [info exists ::env(SPARE_LIST)]
array set spare {}
set spare_apart ""
if {$spare_check} {
  set spare_settings [expr {[info exists ::env(SPARE_SETTINGS)] ? $::env(SPARE_SETTINGS) : "$repository/eco/spares_settings.tcl"}]
  source $spare_settings
  puts "Checking the spares of $::env(SPARE_LIST) against $spare_settings"
  set spare_area 0.0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}_* [$inst getName]]} continue
    set master [$inst getMaster]
    set spare($inst) [$inst getName]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match SDF* [$master getName]]} {
      incr spare_flops
    }
  }
  set spare_apart [format ", spares apart: %d cells, %.3f um2" [array size spare] $spare_area]
}

# Outline ratio, width to height 1.4 within 1%
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
set faults {}
if {abs($ratio / 1.4 - 1) > 0.01 || $aspect_ratio != 1.4} {
  lappend faults [format "die %.3f x %.3f um is %.3f to 1, settings ask %s" $width $height $ratio $aspect_ratio]
}
verdict [format "outline %.3f x %.3f um, %.3f to 1" $width $height $ratio] $faults

# Outline fixed at RTL freeze
set faults {}
if {abs($width - 229.824) > 0.001 || abs($height - 164.160) > 0.001} {
  lappend faults [format "die %.3f x %.3f um, frozen at 229.824 x 164.160 um" $width $height]
}
verdict "frozen outline" $faults

# Utilization, cells, taps and macros over the core, 53% within 4 points
# The floorplan allows for the cells that the tree and hold repair add, so a placed design reads a point or two low.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER} || [info exists spare($inst)]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set percent [expr {100 * $used / $core_area}]
set faults {}
if {abs($percent - 53) > 4 || $utilization != 0.53} {
  lappend faults [format "%.1f%% of the core, settings ask %s" $percent $utilization]
}
verdict [format "utilization %.1f%%" $percent]$spare_apart $faults

# Macro keep-outs, 14 um from every core edge or flush with it
set tables {}
set banks {}
set faults {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {$master eq "fakeram_256x128"} {
    lappend tables [list [$inst getName] $inst]
  } elseif {$master eq "fakeram7_256x32"} {
    lappend banks [list [$inst getName] $inst]
  } else {
    lappend faults "[$inst getName] is an unexpected macro $master"
  }
  set box [$inst getBBox]
  foreach {edge distance} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                                south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
    if {$distance != 0 && [um $distance] < 14.0} {
      lappend faults [format "%s stands %.3f um from the %s core edge" [$inst getName] [um $distance] $edge]
    }
  }
}
verdict "macro keep-outs" $faults

# Macro orientation, S0 and S2 and the even banks mirrored, the others upright
set faults {}
if {[llength $tables] != 4 || [llength $banks] != 8} {
  lappend faults "expected 4 tables and 8 banks, found [llength $tables] and [llength $banks]"
}
foreach pair [lsort -dictionary -index 0 $tables] wanted {MY R0 MY R0} index {0 1 2 3} {
  if {$pair eq ""} continue
  set orient [[lindex $pair 1] getOrient]
  if {$orient ne $wanted} {
    lappend faults "S$index [lindex $pair 0] is $orient, not $wanted"
  }
}
foreach pair [lsort -dictionary -index 0 $banks] index {0 1 2 3 4 5 6 7} {
  if {$pair eq ""} continue
  set wanted [expr {$index % 2 ? "R0" : "MY"}]
  set orient [[lindex $pair 1] getOrient]
  if {$orient ne $wanted} {
    lappend faults "bank $index [lindex $pair 0] is $orient, not $wanted"
  }
}
verdict "macro orientation" $faults

# Pin sides by interface, north pins in the gaps between macros
set sides {src_* west vec_* west rec_* east s_axil_* south clk north ctl_clk north rst_n north ctl_rst_n north
  test_mode north scan_en north scan_in* north scan_out* north mbist_* north}
set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set box [$bterm getBBox]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                  [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  if {$wanted eq ""} {
    lappend faults "$name belongs to no interface"
  } elseif {$side ne $wanted} {
    lappend faults "$name is on the $side edge, not the $wanted"
  } elseif {$side eq "north"} {
    foreach pair [concat $tables $banks] {
      set macro [[lindex $pair 1] getBBox]
      if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax]} {
        lappend faults "$name stands over [lindex $pair 0], not in a gap"
      }
    }
  }
}
verdict "pin sides" $faults

# Routing layers, signals on M7 and below, M8 and M9 for supplies only
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set faults {}
if {$max_signal_layer ne "M7"} {
  lappend faults "settings route signals up to $max_signal_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} continue
    set layer [$decoder getLayer]
    if {[$layer getRoutingLevel] > $top_level} {
      lappend faults "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}
verdict "routing layers" $faults

# Scan, every register a scan flop with its enable connected
set flops 0
set open_inputs 0
set faults {}
foreach inst [$block getInsts] {
  if {[info exists spare($inst)]} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend faults "[$inst getName] is a plain $master"
  } elseif {[string match SDF* $master]} {
    incr flops
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      lappend faults "[$inst getName] has an open scan enable"
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_inputs
    }
  }
}
if {$flops == 0} {
  lappend faults "no scan flops"
}
set flops_apart [expr {$spare_check ? ", spare flops apart: $spare_flops" : ""}]
verdict "scan flops: $flops, of which $open_inputs have an open scan input$flops_apart" $faults

# Threshold voltage, at most 32% of the standard cells in SLVT
# Taps, fill and decap count as cells here too, since they are placed cells of the row.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [info exists spare($inst)]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set faults {}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
if {$cells == 0} {
  lappend faults "no standard cells"
} elseif {$share > 32.0} {
  lappend faults [format "%d of %d cells are SLVT" $slvt $cells]
}
verdict [format "SLVT share %.1f%%" $share]$spare_apart $faults

# Spare rules
if {$spare_check} {
  set kind_of [dict create {*}$spare_kinds]
  set name_pattern "^${spare_prefix}_(c\[0-9\]+)_([join [dict values $kind_of] |])_(\[0-9\]+)\$"

  # Read the list
  set listed {}
  set list_faults {}
  if {[catch {open $::env(SPARE_LIST)} channel]} {
    lappend list_faults "cannot read $::env(SPARE_LIST)"
  } else {
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      if {[regexp {^\s*(#|$)} $line]} continue
      if {![regexp {^(\S+)\s+(\S+)\s+(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(\S+)\s*$} $line -> name cell x y cluster]} {
        lappend list_faults "line $number of the list is not 'instance cell x_um y_um cluster': $line"
        continue
      }
      lappend listed [list $name $cell $x $y $cluster]
    }
    close $channel
  }

  # Listed spares, each in the database as listed, and no other spare
  set faults $list_faults
  set found 0
  set names [dict create]
  foreach entry $listed {
    lassign $entry name cell x y cluster
    if {[dict exists $names $name]} {
      lappend faults "$name is listed twice"
      continue
    }
    dict set names $name $cluster
    if {![regexp $name_pattern $name -> named_cluster] || $named_cluster ne $cluster} {
      lappend faults "$name is listed in cluster $cluster, its name is not ${spare_prefix}_${cluster}_<kind>_<index>"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is listed and missing from the database"
      continue
    }
    lassign [$inst getLocation] ix iy
    if {[[$inst getMaster] getName] ne $cell} {
      lappend faults "$name is [[$inst getMaster] getName], listed as $cell"
    } elseif {abs([um $ix] - $x) > 0.0005 || abs([um $iy] - $y) > 0.0005} {
      lappend faults [format "%s is at (%.3f, %.3f) um, listed at (%.3f, %.3f)" $name [um $ix] [um $iy] $x $y]
    } elseif {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend faults "$name is not placed"
    } else {
      incr found
    }
  }
  set unlisted 0
  foreach {inst name} [array get spare] {
    if {![dict exists $names $name]} {
      lappend faults "$name is in the database and not in the list"
      incr unlisted
    }
  }
  if {![llength $listed]} {
    lappend faults "no spare in $::env(SPARE_LIST)"
  }
  set cluster_names [lsort -unique [dict values $names]]
  verdict "listed spares: [llength $listed] in [llength $cluster_names] clusters, $found in the database as listed,\
    $unlisted not listed" $faults

  # Mix and flavour of each cluster, read from the list, which the rule above holds to the database
  # A cluster's centre is the centroid of its cells' centres.
  set faults {}
  set mix [dict create {*}$spare_mix]
  set wanted [dict get $flavor_tags $spare_flavor]
  set centres [dict create]
  set db [ord::get_db]
  foreach cluster $cluster_names {
    set members [lsearch -all -inline -index 4 -exact $listed $cluster]
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members {
      lassign $entry name cell x y
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        lappend faults "$name is $cell, which no library holds"
        set master_width 0
        set master_height 0
      } else {
        set master_width [$master getWidth]
        set master_height [$master getHeight]
      }
      set sum_x [expr {$sum_x + $x + [um $master_width] / 2}]
      set sum_y [expr {$sum_y + $y + [um $master_height] / 2}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    dict set centres $cluster [list $centre_x $centre_y]
    set counts [dict create]
    foreach entry $members {
      lassign $entry name cell
      if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $cell -> stem flavor_tag] || ![dict exists $mix $stem]} {
        lappend faults "$name is $cell, not a cell of the mix"
        continue
      }
      dict incr counts $stem
      if {$flavor_tag ne $wanted} {
        lappend faults "$name is $cell, and the spares are ${stem}_ASAP7_75t_$wanted"
      }
      if {[regexp $name_pattern $name -> named_cluster kind index]} {
        if {$kind ne [dict get $kind_of $stem]} {
          lappend faults "$name is $cell, a [dict get $kind_of $stem], not a $kind"
        } elseif {$index >= [dict get $mix $stem]} {
          lappend faults "$name has index $index, beyond the mix's [dict get $mix $stem] of $stem"
        }
      }
    }
    dict for {stem count} $mix {
      set held [expr {[dict exists $counts $stem] ? [dict get $counts $stem] : 0}]
      if {$held != $count} {
        lappend faults "cluster $cluster holds $held $stem, the mix asks $count"
      }
    }
  }
  if {![dict size $centres]} {
    lappend faults "no cluster listed"
  }
  set mix_size [tcl::mathop::+ {*}[dict values $mix]]
  verdict "spare mix: [dict size $centres] clusters of $mix_size cells, all $spare_flavor" $faults

  # Clock and scan chain nets, traced back from the pins of the design's own cells through buffers and gates
  proc trace_back {seeds follow} {
    set nets [dict create]
    set queue $seeds
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $nets $net]} continue
      dict set nets $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "OUTPUT" || [info exists ::spare($inst)]} continue
        set master [[$inst getMaster] getName]
        foreach {pattern pin} $follow {
          if {[regexp $pattern $master]} {
            lappend queue [[$inst findITerm $pin] getNet]
          }
        }
      }
    }
    return $nets
  }
  set clock_seeds {}
  set chain_seeds {}
  foreach inst [$block getInsts] {
    if {[info exists spare($inst)]} continue
    set master [[$inst getMaster] getName]
    set flop [string match SDF* $master]
    set gate [string match ICG* $master]
    if {!$flop && !$gate && ![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ($gate && $pin eq "GCLK")} {
        lappend clock_seeds $net
      } elseif {($flop && $pin in {SI SE}) || ($gate && $pin eq "SE")} {
        lappend chain_seeds $net
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[regexp {^(scan_in|scan_out|scan_en)} [$bterm getName]]} {
      lappend chain_seeds [$bterm getNet]
    }
  }
  set clock_nets [trace_back $clock_seeds {{^(BUF|HB|INV|CKINV)} A {^ICG} CLK}]
  set chain_nets [trace_back $chain_seeds {{^(BUF|HB|INV)} A}]

  # Spare cells of the database by cluster
  set members [dict create]
  foreach {inst name} [array get spare] {
    if {[regexp $name_pattern $name -> cluster]} {
      dict lappend members $cluster $inst
    }
  }

  # No open spare input, every signal input on the tie net that the tie-offs give and nothing else on those nets
  # An input on a clock or chain net is left to the next rule.
  set faults {}
  set tied 0
  set tie_masters {tie_low TIELOx1 tie_high TIEHIx1}
  dict for {cluster insts} $members {
    set ties {}
    foreach {kind tie_master} $tie_masters {
      set tie [$block findNet ${spare_prefix}_${cluster}_$kind]
      if {$tie eq "NULL"} {
        lappend faults "cluster $cluster has no tie net ${spare_prefix}_${cluster}_$kind"
        continue
      }
      dict set ties $kind $tie
      set drivers {}
      foreach iterm [$tie getITerms] {
        set inst [$iterm getInst]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm getIoType] eq "OUTPUT"} {
          lappend drivers $pin
          if {$inst ni $insts || ![string match ${tie_master}_* [[$inst getMaster] getName]]} {
            lappend faults "[$tie getName] is driven by $pin, not by the $tie_master of cluster $cluster"
          }
        } elseif {$inst ni $insts} {
          lappend faults "[$tie getName] has a load outside cluster $cluster, $pin"
        }
      }
      if {[llength $drivers] != 1} {
        lappend faults "[$tie getName] has [llength $drivers] drivers ([join $drivers {, }]), not one tie cell"
      }
      foreach bterm [$tie getBTerms] {
        lappend faults "[$tie getName] reaches the port [$bterm getName]"
      }
    }
    foreach inst $insts {
      set stem [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
      set kind [expr {$stem in $spare_tie_high_stems ? "tie_high" : "tie_low"}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
          lappend faults "$pin is open"
        } elseif {[dict exists $ties $kind] && $net eq [dict get $ties $kind]} {
          incr tied
        } elseif {![dict exists $clock_nets $net] && ![dict exists $chain_nets $net]} {
          lappend faults "$pin is on [$net getName], not on its ${kind} net"
        }
      }
    }
  }
  if {![dict size $members]} {
    lappend faults "no spare in the database"
  }
  verdict "no open spare input: $tied inputs of [dict size $members] clusters on their tie nets" $faults

  # No spare on a scan chain or clock net, and no spare output with a load
  set faults {}
  set clear 0
  dict for {cluster insts} $members {
    set ties [list [$block findNet ${spare_prefix}_${cluster}_tie_low] [$block findNet ${spare_prefix}_${cluster}_tie_high]]
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
          incr clear
        } elseif {[dict exists $clock_nets $net]} {
          lappend faults "$pin is on the clock net [$net getName]"
        } elseif {[dict exists $chain_nets $net]} {
          lappend faults "$pin is on the scan chain net [$net getName]"
        } elseif {[$iterm getIoType] eq "OUTPUT" && $net ni $ties} {
          set loads [llength [$net getBTerms]]
          foreach other [$net getITerms] {
            if {$other ne $iterm && [$other getIoType] ne "OUTPUT"} {
              incr loads
            }
          }
          if {$loads} {
            lappend faults "$pin drives [$net getName], which has $loads loads"
          } else {
            incr clear
          }
        } else {
          incr clear
        }
      }
    }
  }
  if {![dict size $clock_nets] || ![dict size $chain_nets]} {
    lappend faults "traced [dict size $clock_nets] clock nets and [dict size $chain_nets] chain nets, expected some of each"
  }
  if {![dict size $members]} {
    lappend faults "no spare in the database"
  }
  verdict "no spare on a chain or a clock net: [dict size $clock_nets] clock and [dict size $chain_nets] chain nets\
    traced, $clear spare pins clear" $faults

  # Channels, the x gaps between facing macros within the overlap of their y spans
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set channels {}
  foreach west $macros {
    foreach east $macros {
      set x0 [lindex $west 2]
      set x1 [lindex $east 0]
      set y0 [expr {max([lindex $west 1], [lindex $east 1])}]
      set y1 [expr {min([lindex $west 3], [lindex $east 3])}]
      if {$x1 <= $x0 || $y1 <= $y0} continue
      set facing 1
      foreach other $macros {
        lassign $other a b c d
        if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
          set facing 0
        }
      }
      if {$facing} {
        lappend channels [list $x0 $y0 $x1 $y1]
      }
    }
  }

  # Distance from every placed standard cell to the nearest cluster centre
  # The centres go in buckets of the cluster pitch, and the search widens ring by ring until no nearer centre can
  # be left.
  set faults {}
  set bucket $spare_pitch
  array set buckets {}
  dict for {cluster centre} $centres {
    lassign $centre x y
    lappend buckets([expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}]) [list $cluster $x $y]
  }
  set rings [expr {int(ceil(max([um [$core dx]], [um [$core dy]]) / $bucket)) + 1}]
  set worst {0.0 "" 0 0}
  set worst_channel {0.0 "" 0 0}
  set channel_cells 0
  set measured 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [info exists spare($inst)] || ![string match CORE* [$master getType]] ||
        [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || ![dict size $centres]} continue
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set column [expr {int(floor($x / $bucket))}]
    set row [expr {int(floor($y / $bucket))}]
    set best ""
    for {set ring 0} {$ring <= $rings} {incr ring} {
      if {$best ne "" && $best <= ($ring - 1) * $bucket} break
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $ring || ![info exists buckets($i,$j)]} continue
          foreach centre $buckets($i,$j) {
            set distance [expr {hypot($x - [lindex $centre 1], $y - [lindex $centre 2])}]
            if {$best eq "" || $distance < $best} {
              set best $distance
            }
          }
        }
      }
    }
    incr measured
    set in_channel 0
    foreach channel $channels {
      lassign $channel a b c d
      if {$x >= $a && $x <= $c && $y >= $b && $y <= $d} {
        set in_channel 1
        break
      }
    }
    if {$in_channel} {
      incr channel_cells
      if {$best > [lindex $worst_channel 0]} {
        set worst_channel [list $best [$inst getName] $x $y]
      }
    } elseif {$best > [lindex $worst 0]} {
      set worst [list $best [$inst getName] $x $y]
    }
  }
  if {!$measured} {
    lappend faults "no standard cell measured"
  }
  foreach bound {spare_distance_max spare_channel_distance_max} {
    if {![info exists $bound]} {
      lappend faults "$bound is not set in $spare_settings"
    }
  }
  lassign $worst distance name x y
  if {[info exists spare_distance_max] && $distance > $spare_distance_max} {
    lappend faults [format "%s at (%.3f, %.3f) um is %.3f um from the nearest cluster centre, beyond %.3f um" \
      $name $x $y $distance $spare_distance_max]
  }
  set figures [format "%.3f um at %s (%.3f, %.3f)" $distance $name $x $y]
  lassign $worst_channel distance name x y
  if {[info exists spare_channel_distance_max] && $distance > $spare_channel_distance_max} {
    lappend faults [format "%s at (%.3f, %.3f) um in a macro channel is %.3f um from the nearest cluster centre,\
      beyond %.3f um" $name $x $y $distance $spare_channel_distance_max]
  }
  append figures [format ", in the %d channels %.3f um at %s (%.3f, %.3f), %d of %d cells in the channels" \
    [llength $channels] $distance $name $x $y $channel_cells $measured]
  verdict "spare distance: $figures" $faults

  # Router access of every spare signal pin
  # pin_access runs on the database as given, and every spare signal pin must get a point. It gives a point only
  # to a pin on a net, so every open spare pin first gets a net of its own (the dont-touch marks are cleared for
  # that, in memory only). Pin access works from the cell's pin shapes, its neighbours in the row and the track
  # grid. It does not see blockages, special wires or routed wires over a pin (an M1 and M2 blockage, an M2 stripe
  # and an M2 wire over an inverter's input each left its point), so a wire over a spare pin is left to the DRC.
  # The points stored before the run are counted and not judged, because the spares' route splices its wires
  # into the database from a held route and stores no point for the spares.
  set faults {}
  set pins 0
  set connected 0
  set stored 0
  set open_pins {}
  foreach {inst name} [array get spare] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      incr pins
      if {[$iterm getNet] eq "NULL"} {
        lappend open_pins $iterm
        continue
      }
      incr connected
      if {[llength [$iterm getPrefAccessPoints]]} {
        incr stored
      }
    }
  }
  set probe 0
  foreach iterm $open_pins {
    [$iterm getInst] setDoNotTouch 0
    $iterm connect [odb::dbNet_create $block check_access_[incr probe]]
  }
  set found 0
  set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : $threads}]
  set start [clock milliseconds]
  if {[catch {pin_access} message]} {
    lappend faults "pin_access stopped: $message"
  } else {
    foreach {inst name} [array get spare] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[llength [$iterm getPrefAccessPoints]]} {
          incr found
        } else {
          lappend faults "$name/[[$iterm getMTerm] getName] has no access point from pin_access"
        }
      }
    }
  }
  if {!$pins} {
    lappend faults "no spare signal pin in the database"
  }
  verdict [format "spare pin access: %d of %d spare signal pins with a point from pin_access (%.0f s),\
    %d of %d connected pins with a stored point" $found $pins \
    [expr {([clock milliseconds] - $start) / 1000.0}] $stored $connected] $faults

  # Free M2 over every spare signal pin on the routed database
  # pin_access does not see wires, so eco/spare_access.py looks for a point on an M2 track over one of each pin's
  # M1 shapes that no other net's wire or via pad covers. The cluster's own tie nets do not count, because a fix
  # that uses a spare takes its inputs off them and routes them again.
  set faults {}
  set log [file join [file dirname $::env(SPARE_LIST)] spare_clearance.log]
  set status [catch {exec openroad -python -exit $repository/eco/spare_access.py --check $database > $log 2>@1}]
  set lines [split [string trim [exec cat $log]] \n]
  set summary [lsearch -inline -regexp $lines {^spare_access.py: \d+ of \d+ spare signal pins have a free M2 point$}]
  if {$summary eq "" || ![regexp {(\d+) of (\d+)} $summary -> clear pins]} {
    lappend faults "eco/spare_access.py gave no count, see $log"
    set clear 0
    set pins 0
  }
  foreach line [lsearch -all -inline $lines {spare_access.py: no free M2 point over *}] {
    lappend faults [string range $line 17 end]
  }
  if {$status && ![llength $faults]} {
    lappend faults "eco/spare_access.py failed, see $log"
  }
  verdict "spare pin clearance: $clear of $pins spare signal pins with free M2 over them" $faults
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}

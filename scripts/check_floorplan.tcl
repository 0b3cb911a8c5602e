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
  if {[$master getType] in {CORE_SPACER}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set percent [expr {100 * $used / $core_area}]
set faults {}
if {abs($percent - 53) > 4 || $utilization != 0.53} {
  lappend faults [format "%.1f%% of the core, settings ask %s" $percent $utilization]
}
verdict [format "utilization %.1f%%" $percent] $faults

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
verdict "scan flops: $flops, of which $open_inputs have an open scan input" $faults

# Threshold voltage, at most 32% of the standard cells in SLVT
# Taps, fill and decap count as cells here too, since they are placed cells of the row.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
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
verdict [format "SLVT share %.1f%%" $share] $faults

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}

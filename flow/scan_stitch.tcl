# tonatiuh_ibc scan stitching
source [file join [file dirname [info script]] library.tcl]
read_stage 4_global_place.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[dict get $flavor_tags [lindex $flavors 0]]]
set core_chains 15

# Return the clock port behind a clock net, through clock gates and buffers
# An inverter on the way stops the script, because the chains are ordered for rising-edge flops only.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set input [$inst findITerm A]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# Sort the scan flops by clock
set flops {core_clk {} ctl_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] already has a scan input"
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch -- $port {
    clk { set clock core_clk }
    ctl_clk { set clock ctl_clk }
    default { error "[$inst getName] is clocked from no clock port" }
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "Scan flops: [llength [dict get $flops core_clk]] on core_clk, [llength [dict get $flops ctl_clk]] on ctl_clk"

# Split a list of {inst x y} into pieces of nearly equal size
proc split_even {items count} {
  set pieces {}
  set total [llength $items]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

# Order one column in bands of eight rows, snaking across the column from north to south
proc snake_south {items} {
  set band_height [expr {2.16 * $::dbu}]
  set bands {}
  foreach item $items {
    dict lappend bands [expr {-int(floor([lindex $item 2] / $band_height))}] $item
  }
  set ordered {}
  set eastward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set sorted [lsort -integer -index 1 [dict get $bands $band]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend ordered {*}$sorted
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# Order a chain's flops down its west half and back up its east half, so both ends lie near the north edge
proc order_chain {items} {
  lassign [split_even [lsort -integer -index 1 $items] 2] west east
  return [concat [snake_south $west] [lreverse [snake_south $east]]]
}

# Form the chains, core clock stripes from west to east, then the control clock chain
set chains {}
foreach stripe [split_even [lsort -integer -index 1 [dict get $flops core_clk]] $core_chains] {
  lappend chains [list core_clk [order_chain $stripe]]
}
lappend chains [list ctl_clk [order_chain [dict get $flops ctl_clk]]]

# Place a port buffer at its pin
proc port_buffer {bterm name} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Free the scan outputs from the tie cell that the RTL left on them
set tie_nets {}
for {set index 0} {$index < 16} {incr index} {
  set bterm [$block findBTerm scan_out\[$index\]]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    dict set tie_nets [$net getName] $net
  }
}
dict for {name net} $tie_nets {
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  foreach inst $drivers {
    if {![string match TIELO* [[$inst getMaster] getName]]} {
      error "scan output net $name is driven by [$inst getName], not a tie cell"
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Stitch each chain from its scan input buffer to its scan output buffer
set report [open $build_dir/reports/scan_chains.txt w]
puts $report "# Scan chains, written by flow/scan_stitch.tcl"
puts $report "# Every SDFH stage shifts through QN, so a chain inverts once per flop."
puts $report "# chain clock length inversions first_flop last_flop"
set order {}
set wire_total 0.0
set index 0
foreach chain $chains {
  lassign $chain clock items
  set in_bterm [$block findBTerm scan_in\[$index\]]
  set out_bterm [$block findBTerm scan_out\[$index\]]

  # Drive the first scan input from a buffer at the port
  set in_buffer [port_buffer $in_bterm scan_in_buffer_$index]
  [$in_buffer findITerm A] connect [$in_bterm getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$in_buffer findITerm Y] connect $previous
  set last_x [[$in_buffer getBBox] xMin]
  set last_y [[$in_buffer getBBox] yMin]

  # Chain each flop's scan input to the previous output
  foreach item $items {
    lassign $item inst x y
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_[string map {. _ \\ "" \[ _ \] _ $ _} [$inst getName]]]
      $output connect $previous
    }
    set wire_total [expr {$wire_total + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
    set last_x $x
    set last_y $y
    lappend order [list $index [$inst getName]]
  }

  # Drive the scan output port from a buffer on the last flop
  set out_buffer [port_buffer $out_bterm scan_out_buffer_$index]
  [$out_buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block scan_out_$index]
  [$out_buffer findITerm Y] connect $out_net
  $out_bterm connect $out_net

  set length [llength $items]
  puts $report [format "chain %2d %-8s %5d %5d %s %s" $index $clock $length $length \
    [[lindex $items 0 0] getName] [[lindex $items end 0] getName]]
  puts [format "  chain %2d on %-8s %5d flops" $index $clock $length]
  incr index
}
puts $report "# chain flop, in shift order from scan_in"
foreach entry $order {
  puts $report "flop [lindex $entry 0] [lindex $entry 1]"
}
close $report
puts [format "Scan chains: %d stitched, %.0f um of flop-to-flop distance" [llength $chains] $wire_total]

# Check that every scan input is now constrained
check_constrained
global_connect
check_supplies 0

write_stage 4_1_scan.odb

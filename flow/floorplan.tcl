# tonatiuh_ibc floorplan
source [file join [file dirname [info script]] library.tcl]

read_physical
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDefUnits]

source $flow_dir/scan_swap.tcl

# Sum cell and macro areas after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the die for the target utilization and outline ratio
# Heights are multiples of 2.16 um, which is both eight rows and 45 M4 tracks, so macros flush with the north edge keep their pins on track.
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
set die_height [snap [expr {sqrt($core_area / $aspect_ratio) + 2 * $core_margin}] 2.16]
set die_width [snap [expr {$die_height * $aspect_ratio}] 0.432]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "Cells %.0f um2 (allowing %.0f%% growth), macros %.0f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
  $cell_area [expr {100 * ($cell_growth - 1)}] $macro_area $die_width $die_height $core_width $core_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by master
# Table i and bank j are the instances of their master in dictionary order of instance name, which is the order of
# the index in the name. Names that differ in more than their digits stop the script, because the order would be a guess.
proc macros_of {master_name count} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set found [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  set shapes [lsort -unique [lmap inst $found { regsub -all {\d+} [$inst getName] # }]]
  if {[llength $shapes] != 1} {
    error "cannot order $master_name instances by index: [lmap inst $found { $inst getName }]"
  }
  return $found
}
set tables [macros_of $table_master 4]
set banks [macros_of $bank_master 8]

# Lay out the macro columns from west to east
# Facing pairs put the mirrored macro (MY, pins east) west of its partner (R0, pins west), with the channel between them.
set table_width [expr {double([[[lindex $tables 0] getMaster] getWidth]) / $dbu}]
set table_height [expr {double([[[lindex $tables 0] getMaster] getHeight]) / $dbu}]
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set table_pair [expr {2 * $table_width + $table_channel}]
set bank_pair [expr {2 * $bank_width + $bank_channel}]
set span [expr {2 * $table_pair + 2 * $bank_pair + 3 * $pin_gap}]
set west_band [expr {($core_width - $span) * $west_share}]
set east_band [expr {$core_width - $span - $west_band}]
if {$west_band < $macro_edge_min || $east_band < $macro_edge_min} {
  error [format "core %.1f um wide leaves %.1f um west and %.1f um east of the macros" $core_width $west_band $east_band]
}
set table_x [list $west_band [expr {$west_band + $table_width + $table_channel}] \
  [expr {$west_band + $table_pair + $pin_gap}] [expr {$west_band + $table_pair + $pin_gap + $table_width + $table_channel}]]
set bank_start [expr {$west_band + 2 * ($table_pair + $pin_gap)}]
set bank_x [list $bank_start [expr {$bank_start + $bank_width + $bank_channel}] \
  [expr {$bank_start + $bank_pair + $pin_gap}] [expr {$bank_start + $bank_pair + $pin_gap + $bank_width + $bank_channel}]]
set bank_y [list [expr {$core_height - $bank_height}] [expr {$core_height - 2 * $bank_height - $bank_row_gap}]]
if {[lindex $bank_y 1] < $macro_edge_min} {
  error [format "the south row of banks stands %.1f um from the south edge" [lindex $bank_y 1]]
}

# Place tables along the north edge, S0 and S2 mirrored
# x snaps to the site and y to the M4 track pitch, which keeps the macro pins on M4 tracks.
proc place_at {inst x y orient} {
  set x [expr {$::core_margin + floor($x / 0.054) * 0.054}]
  set y [expr {$::core_margin + floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  puts [format "  %-40s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}
puts "Macro placement (instance, master, x, y, orientation):"
foreach inst $tables x $table_x orient {MY R0 MY R0} {
  place_at $inst $x [expr {$core_height - $table_height}] $orient
}

# Place banks east of the tables in two rows of four, banks 0 to 3 in the north row, even banks mirrored
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  place_at $inst [lindex $bank_x [expr {$index % 4}]] [lindex $bank_y [expr {$index / 4}]] [expr {$index % 2 ? "R0" : "MY"}]
}

# Group the ports by edge
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
proc span_of {low high} {
  return [format "%.3f-%.3f" $low $high]
}
proc gap_span {x} {
  return [span_of [expr {$::core_margin + $x + 0.5}] [expr {$::core_margin + $x + $::pin_gap - 0.5}]]
}
set table_gap [expr {$west_band + $table_pair}]
set middle_gap [expr {$west_band + 2 * $table_pair + $pin_gap}]
set bank_gap [expr {$bank_start + $bank_pair}]
set pin_groups [list \
  [list {src_*} left:[span_of [expr {0.50 * $die_height}] [expr {0.90 * $die_height}]]] \
  [list {vec_*} left:[span_of [expr {0.10 * $die_height}] [expr {0.45 * $die_height}]]] \
  [list {rec_*} right:[span_of [expr {0.20 * $die_height}] [expr {0.80 * $die_height}]]] \
  [list {s_axil_*} bottom:[span_of [expr {0.25 * $die_width}] [expr {0.75 * $die_width}]]] \
  [list {clk ctl_clk rst_n ctl_rst_n test_mode scan_en mbist_*} top:[gap_span $table_gap]] \
  [list {scan_in*} top:[gap_span $middle_gap]] \
  [list {scan_out*} top:[gap_span $bank_gap]]]

# Place pins by group, and fail on a port that no group takes
set placed {}
foreach group $pin_groups {
  lassign $group patterns region
  set names [ports_matching $patterns]
  set_io_pin_constraint -pin_names $names -region $region
  lappend placed {*}$names
  puts "  [llength $names] pins on $region"
}
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports without a side: $missing"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_stage 2_floorplan.odb

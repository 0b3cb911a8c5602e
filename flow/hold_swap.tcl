# tonatiuh_ibc hold fixes by flavour swap

# Slow the launching flop of each hold miss at the fast corner by one threshold flavour
# A flavour swap keeps the cell's layout and pins, so no wire moves and the extracted parasitics still hold.
# It comes before the fill, because the fillers follow the implant of their neighbours.
proc swap_hold_launchers {} {
  set slower {SL L L R}
  set swapped {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {[$start is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$start instance]]
    set name [$inst getName]
    if {$name in $swapped} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF\w+_ASAP7_75t_)(SL|L)$} $master -> stem tag]} continue
    set target [[ord::get_db] findMaster $stem[dict get $slower $tag]]
    if {$target eq "NULL" || [$target getWidth] != [[$inst getMaster] getWidth]} continue
    $inst swapMaster $target
    lappend swapped $name
    puts "  $name: $master to [$target getName]"
  }
  puts "Hold: [llength $swapped] launching flops swapped to a slower flavour"
  return [llength $swapped]
}

# Fill every gap in the rows with fillers of each flavour, which the placer matches to the neighbouring implant
# Decap cells are left out, because their metal can break spacing to the routed wires.
proc fill_rows {} {
  set fillers {}
  foreach flavor $::flavors {
    lappend fillers FILLER_ASAP7_75t_[dict get $::flavor_tags $flavor] FILLERxp5_ASAP7_75t_[dict get $::flavor_tags $flavor]
  }
  filler_placement $fillers
}

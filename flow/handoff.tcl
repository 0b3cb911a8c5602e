# tonatiuh_ibc hand-off views
source [file join [file dirname [info script]] library.tcl]
set stage $::env(HANDOFF_STAGE)
read_stage $stage.odb
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Copy the layout and the extracted wires
file copy -force $build_dir/$stage.gds $handoff_dir/$design.gds
puts "Wrote $handoff_dir/$design.gds"
file copy -force $build_dir/$stage.spef $handoff_dir/$design.spef
puts "Wrote $handoff_dir/$design.spef"

# Find the cells without signal pins, the fillers and taps
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_cells [$master getName]
    }
  }
}

# Write the netlist without them, and the netlist with every cell and its supply pins
write_verilog -remove_cells $physical_cells $handoff_dir/$design.v
puts "Wrote $handoff_dir/$design.v"
write_verilog -include_pwr_gnd $handoff_dir/${design}_supply.v
puts "Wrote $handoff_dir/${design}_supply.v"

# Read the extracted wires, so that each port budget refers to the register at the clock's mean arrival
read_spef $build_dir/$stage.spef
set ::clock_tree_built 1

# Read the functional constraints and fail on any name that matches nothing
utl::teeStringBegin
read_sdc $sdc_file
set log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*STA-\d+\].*not found.*$} $log]
if {[llength $unmatched]} {
  error "constraints name objects that do not exist:\n[join $unmatched \n]"
}

# Write them as plain SDC, with the clocks propagated and the budgets' reference pins named
write_sdc -no_timestamp $handoff_dir/$design.sdc
puts "Wrote $handoff_dir/$design.sdc"

# Write the abstract, with every layer that the block uses covered
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
puts "Wrote $handoff_dir/$design.lef"

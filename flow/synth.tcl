# tonatiuh_ibc synthesis
yosys -import
source [file join [file dirname [info script]] settings.tcl]
file mkdir $build_dir/reports

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$liberty_files {*}$macro_liberty_files

# Read the RTL with its hierarchy
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design -G LANES=$lanes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Map arrays to registers word by word
# Left to the memory passes, arrays written a word per lane are merged into wide words, and their registers lose the RTL's names.
memory_collect
memory_map

# Build generic logic, keeping units apart
synth -top $design -noabc -run :fine
synth -top $design -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name each register after the signal it drives
yosys rename -wire {t:$_*DFF*}

# Map flops to the first flavour
set first_flavor [lindex $flavors 0]
set flop_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${first_flavor}_${corner}_nldm_*]
set dont_use_args [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

# Map logic at the core period
setundef -zero
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_[dict get $flavor_tags $first_flavor]"
puts $channel "set_load 3.898"
close $channel
set liberty_args [concat {*}[lmap file $liberty_files { list -liberty $file }]]
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $core_period_ps
splitnets
opt_clean -purge
set tie_tag [dict get $flavor_tags $first_flavor]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_tag H -locell TIELOx1_ASAP7_75t_$tie_tag L

# Count cells per unit before flattening
tee -q -o $build_dir/reports/synth_units.txt stat -hierarchy -top $design
set report [tee -q -s result.string stat -hierarchy -top $design]
set hierarchy [lrange [split [string range $report [string first "=== design hierarchy ===" $report] end] \n] 5 end]
puts "Cells per unit at LANES=$lanes (with submodules, own cells, module and instance):"
foreach line $hierarchy {
  if {![regexp {^\s*(\d+)\s+(\S+)\s+(\S+)$} $line -> total own module]} break
  lassign [split $module $] unit instance
  if {$instance eq ""} {
    set instance (top)
  }
  puts [format "  %8d %8s  %-16s %s" $total $own $unit $instance]
}

# Flatten and write the netlist
flatten
opt_clean -purge
check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap file $macro_liberty_files { list -liberty $file }]]

# Report the SLVT share, which placement holds to its limit after power recovery
# The mapper chooses among equal-area flavours by delay alone, so the share after mapping runs near a third.
proc count_cells {pattern} {
  regexp {(\d+)} [tee -q -s result.string select -count t:$pattern] -> count
  return $count
}
set cells [count_cells *_ASAP7_75t_*]
set slvt [count_cells *_ASAP7_75t_SL]
puts [format "SLVT share after mapping: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

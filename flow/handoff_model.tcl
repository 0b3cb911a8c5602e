# tonatiuh_ibc timing model of one corner
source [file join [file dirname [info script]] library.tcl]
set corner $::env(HANDOFF_CORNER)
set stage $::env(HANDOFF_STAGE)

# Read the corner's cell libraries and the typical SRAM views
# The session holds one corner only: with two, write_timing_model gives the fast model the slow
# clock-to-output, which hides hold misses at the top.
switch -- $corner {
  slow { set cell_liberty_files $liberty_files }
  fast { set cell_liberty_files [string map {_SS_ _FF_} $liberty_files] }
  default { error "HANDOFF_CORNER is '$corner', not slow or fast" }
}
foreach file [concat $cell_liberty_files $macro_liberty_files] {
  if {![file exists $file]} {
    error "no library $file"
  }
  read_liberty $file
}
read_db $build_dir/$stage.odb
read_spef $build_dir/$stage.spef

# Copy the constraints without the ports' driving cell and load
# write_timing_model counts the clock port's driving cell into every arc, about 25 ps, and the output
# load into every clock-to-output arc on top of the load that the top puts on it, about 30 ps. The
# model is written from a copy without both, because the top drives and loads the ports itself.
set constraints_dir [file dirname $sdc_file]
set model_sdc_dir $build_dir/handoff_constraints/$corner
file mkdir $model_sdc_dir
file copy -force $sdc_file $model_sdc_dir/func.sdc
set channel [open $constraints_dir/common.sdc]
set kept [split [read $channel] \n]
close $channel
foreach command {set_driving_cell set_load} {
  set left [lsearch -all -inline -not -regexp $kept "^\\s*$command\\s"]
  if {[llength $left] != [llength $kept] - 1} {
    error "expected one $command line in $constraints_dir/common.sdc, found [expr {[llength $kept] - [llength $left]}]"
  }
  set kept $left
}
set channel [open $model_sdc_dir/common.sdc w]
puts -nonewline $channel [join $kept \n]
close $channel

# Read them with the clocks propagated, and fail on any name that matches nothing
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $model_sdc_dir/func.sdc
set log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*STA-\d+\].*not found.*$} $log]
if {[llength $unmatched]} {
  error "constraints name objects that do not exist:\n[join $unmatched \n]"
}

# Write the model
# write_timing_model sets the derates aside, so the arcs carry neither the 5% on-chip variation nor
# the SRAMs' 10%: the top derates the model's cell. Each clock-to-output arc is the latest path to
# the output, at the fast corner too.
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
set model_file $handoff_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model_file.tmp
file rename -force $model_file.tmp $model_file
puts "Wrote $model_file"

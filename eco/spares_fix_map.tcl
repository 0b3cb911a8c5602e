# Spare fix mapping
yosys -import
set eco_dir [file dirname [file normalize [info script]]]
set work_dir $::env(SPARES_FIX_DIR)
set liberty $::env(SPARES_LIBERTY)
set top spares_fix_case

# Map the fix onto the mix's cells
# if -g rebalances the logic as sums of products, and amap, ABC's area mapper, then maps it. Against the plain
# area script (strash; dc2; dch; amap) it takes fewer cells and clusters and leaves a shallower row compare,
# which the fix needs to meet its ctl_clk budget on the slow spare cells.
set abc_script $work_dir/spares_fix.abc
set channel [open $abc_script w]
puts $channel "strash; if -g; dch; amap; topo"
close $channel
read_verilog -sv $eco_dir/$top.sv
synth -top $top -flatten
abc -liberty $liberty -script $abc_script
opt_clean -purge
stat -liberty $liberty
write_verilog -noattr -noexpr $work_dir/${top}_mapped.v

# Prove the mapped netlist equal to the RTL
design -reset
read_verilog -sv $eco_dir/$top.sv
yosys proc
yosys rename $top gold
read_verilog $work_dir/${top}_mapped.v
yosys rename $top gate
read_liberty -ignore_miss_func $liberty
flatten gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts -show-ports miter
puts "Equivalence: the mapped netlist equals $top.sv for every input"

# Count the cells by kind
set channel [open $work_dir/${top}_mapped.v]
set counts {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(\w+)_ASAP7_75t_(\w+)\s+\S+\s*\(} $line -> stem flavor]} {
    dict incr counts $stem
  }
}
close $channel
if {![dict size $counts]} {
  error "no mapped cell in ${top}_mapped.v"
}
set channel [open $work_dir/${top}_counts.txt w]
set total 0
foreach stem [lsort [dict keys $counts]] {
  puts $channel "$stem [dict get $counts $stem]"
  puts [format "Mapped %-10s %3d" $stem [dict get $counts $stem]]
  incr total [dict get $counts $stem]
}
close $channel
puts [format "Mapped %-10s %3d" total $total]

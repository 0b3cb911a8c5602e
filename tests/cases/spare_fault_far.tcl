# Spare fault: the cluster farthest from its nearest neighbour taken out, with its tie net, and the list written without it
# list: fault
# expect: spare distance
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find each cluster's centre
array set members {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} {
    lappend members($cluster) $inst
  }
}
set centres {}
foreach cluster [array names members] {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members($cluster) {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set count [llength $members($cluster)]
  lappend centres [list $cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Pick the cluster with the largest gap to its nearest neighbour
set victim ""
set widest 0.0
foreach centre $centres {
  lassign $centre cluster x y
  set nearest ""
  foreach other $centres {
    lassign $other name ox oy
    if {$name eq $cluster} continue
    set distance [expr {hypot($x - $ox, $y - $oy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $widest} {
    set widest $nearest
    set victim $centre
  }
}
if {$victim eq ""} {
  error "fewer than two clusters"
}

# Take it out
lassign $victim cluster x y
foreach inst $members($cluster) {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach kind {tie_low tie_high} {
  set tie [$block findNet spare_${cluster}_$kind]
  if {$tie ne "NULL"} {
    odb::dbNet_destroy $tie
  }
}
puts [format "Took out cluster %s at (%.3f, %.3f) um, %d cells, %.3f um from its nearest neighbour" \
  $cluster $x $y [llength $members($cluster)] $widest]
write_db $::env(FAULT_OUT)

# Spare fault: M2 wires of another net laid along every track over one spare inverter
# expect: spare pin clearance
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set inst [$block findInst spare_c001_inv_0]
if {$inst eq "NULL"} {
  error "no spare_c001_inv_0 in the database"
}

# Lay one wire a track over the cell, on a net of its own
set box [$inst getBBox]
set grid [$block findTrackGrid [$tech findLayer M2]]
set net [odb::dbNet_create $block fault_clearance]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
set tracks 0
foreach y [$grid getGridY] {
  if {$y <= [$box yMin] || $y >= [$box yMax]} continue
  $encoder newPath [$tech findLayer M2] ROUTED
  $encoder addPoint [expr {[$box xMin] - 100}] $y
  $encoder addPoint [expr {[$box xMax] + 100}] $y
  incr tracks
}
$encoder end
puts "Laid $tracks M2 wires of fault_clearance over spare_c001_inv_0"
write_db $::env(FAULT_OUT)

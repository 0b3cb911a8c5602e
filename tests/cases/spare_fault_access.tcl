# Spare fault: the M1 and M2 track grids taken out, so that pin access finds no point on any pin
# A fault of one pin would be closer, but pin access saw none (an M2 wire, a blockage or a cell laid over a
# spare pin each left its point). The clearance rule reads the M2 tracks too, so it fails with this case.
# expect: spare pin access
# also: spare pin clearance
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach layer {M1 M2} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid eq "NULL"} {
    error "no $layer track grid to take out"
  }
  odb::dbTrackGrid_destroy $grid
  puts "Took out the $layer track grid"
}
write_db $::env(FAULT_OUT)

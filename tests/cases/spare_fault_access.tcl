# Spare fault: the M1 and M2 track grids taken out, so that pin access finds no point on any pin
# A blockage or a wire over one spare pin would be the closer fault, but pin access sees neither.
# expect: spare pin access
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

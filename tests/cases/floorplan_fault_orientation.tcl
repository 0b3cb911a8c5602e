# Floorplan fault: S1 mirrored
# expect: macro orientation
read_db $::env(FAULT_IN)
set tables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend tables [list [$inst getName] $inst]
  }
}
set table [lindex [lsort -dictionary -index 0 $tables] 1 1]
$table setPlacementStatus PLACED
$table setOrient MY
$table setPlacementStatus FIRM
write_db $::env(FAULT_OUT)

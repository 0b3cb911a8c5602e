# Floorplan fault: a table 3 um below the north core edge
# expect: macro keep-outs
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set table $inst
  }
}
set shift [expr {3 * [$block getDefUnits]}]
lassign [$table getLocation] x y
$table setPlacementStatus PLACED
$table setLocation $x [expr {$y - $shift}]
$table setPlacementStatus FIRM
write_db $::env(FAULT_OUT)

# Floorplan fault: every cell that has an SLVT twin swapped to it
# expect: SLVT share
read_db $::env(FAULT_IN)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[RL]$} $name {_ASAP7_75t_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
}
write_db $::env(FAULT_OUT)

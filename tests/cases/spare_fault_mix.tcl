# Spare fault: one NAND2 spare swapped to its RVT twin, and listed so
# A swap to another stem would also break the tie-offs, which another rule judges.
# list: fault
# expect: spare mix
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set inst [$block findInst spare_c001_nand2_0]
if {$inst eq "NULL"} {
  error "no spare_c001_nand2_0 to swap"
}
set cell [[$inst getMaster] getName]
regsub {_ASAP7_75t_L$} $cell _ASAP7_75t_R swapped
if {$swapped eq $cell} {
  error "spare_c001_nand2_0 is $cell, not LVT"
}
set touch [$inst isDoNotTouch]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster $swapped]
$inst setDoNotTouch $touch
puts "Swapped spare_c001_nand2_0 from $cell to [[$inst getMaster] getName]"
write_db $::env(FAULT_OUT)

# Spare fault: one NAND2 spare swapped to a NOR2 of the same flavour, and listed so
# list: fault
# expect: spare mix
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set inst [$block findInst spare_c001_nand2_0]
if {$inst eq "NULL"} {
  error "no spare_c001_nand2_0 to swap"
}
set cell [[$inst getMaster] getName]
regsub {^NAND2xp5} $cell NOR2xp33 swapped
set touch [$inst isDoNotTouch]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster $swapped]
$inst setDoNotTouch $touch
puts "Swapped spare_c001_nand2_0 from $cell to [[$inst getMaster] getName]"
write_db $::env(FAULT_OUT)

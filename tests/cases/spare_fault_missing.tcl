# Spare fault: one listed spare taken out of the database
# expect: listed spares
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set inst [$block findInst spare_c001_nand2_0]
if {$inst eq "NULL"} {
  error "no spare_c001_nand2_0 to take out"
}
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
puts "Took out spare_c001_nand2_0"
write_db $::env(FAULT_OUT)

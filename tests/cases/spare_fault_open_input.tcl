# Spare fault: one spare input taken off its tie net
# expect: no open spare input
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set inst [$block findInst spare_c001_nand2_0]
set iterm [$inst findITerm B]
puts "Disconnected spare_c001_nand2_0/B from [[$iterm getNet] getName]"
set touch [$inst isDoNotTouch]
$inst setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch $touch
write_db $::env(FAULT_OUT)

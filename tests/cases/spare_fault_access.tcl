# Spare fault: a spare output put on a net of its own after the route, so that it has no stored access point
# A blockage or a wire over a pin would be the natural fault, but pin access does not see either.
# expect: spare pin access
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set inst [$block findInst spare_c001_inv_0]
set iterm [$inst findITerm Y]
if {[$iterm getNet] ne "NULL"} {
  error "spare_c001_inv_0/Y is already on [[$iterm getNet] getName]"
}
set touch [$inst isDoNotTouch]
$inst setDoNotTouch 0
$iterm connect [odb::dbNet_create $block spare_c001_inv_0_late]
$inst setDoNotTouch $touch
puts "Connected spare_c001_inv_0/Y to spare_c001_inv_0_late, a net without loads or wire"
write_db $::env(FAULT_OUT)

# Spare fault: a spare flop's scan input moved from its tie net onto the scan input net of a design flop
# expect: no spare on a chain or a clock net
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set chain [[$inst findITerm SI] getNet]
    if {$chain ne "NULL"} break
  }
}
set inst [$block findInst spare_c001_flop_0]
set iterm [$inst findITerm SI]
set touch [$inst isDoNotTouch]
$inst setDoNotTouch 0
$iterm disconnect
$iterm connect $chain
$inst setDoNotTouch $touch
puts "Moved spare_c001_flop_0/SI onto [$chain getName]"
write_db $::env(FAULT_OUT)

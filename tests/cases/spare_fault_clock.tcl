# Spare fault: a spare flop's clock pin moved from its tie net onto the clock net of a design flop
# expect: no spare on a chain or a clock net
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set leaf [[$inst findITerm CLK] getNet]
    break
  }
}
set inst [$block findInst spare_c001_flop_0]
set iterm [$inst findITerm CLK]
set touch [$inst isDoNotTouch]
$inst setDoNotTouch 0
$iterm disconnect
$iterm connect $leaf
$inst setDoNotTouch $touch
puts "Moved spare_c001_flop_0/CLK onto [$leaf getName]"
write_db $::env(FAULT_OUT)

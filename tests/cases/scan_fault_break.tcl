# Scan fault: the scan input of one flop in the middle of a chain left open
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set cut 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set input [$inst findITerm SI]
  set net [$input getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  incr cut
  if {$cut == 300} {
    puts "opening the scan input of [$inst getName]"
    $input disconnect
    break
  }
}
write_db $::env(FAULT_OUT)

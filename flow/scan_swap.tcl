# Scan flop swap

# Replace each plain flop by the scan flop of the same edge, drive and flavour
# odb's swapMaster refuses masters with more pins, so each flop is rebuilt under its own name.
# SE joins scan_en now, and SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavor]} continue
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Fail on any register that is left without scan
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "registers without a scan twin: [join [lrange $plain 0 9] {, }]"
}

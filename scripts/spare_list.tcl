# Spare cell list

set repository [file dirname [file dirname [file normalize [info script]]]]
foreach name {SPARE_DB SPARE_LIST_OUT} {
  if {![info exists ::env($name)]} {
    error "spare_list.tcl: set $name"
  }
}
source $repository/eco/spares_settings.tcl
read_db $::env(SPARE_DB)

# Collect the spares by name
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set kinds [join [dict values $spare_kinds] |]
set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}_* $name]} continue
  if {![regexp "^${spare_prefix}_(c\[0-9\]+)_($kinds)_\[0-9\]+\$" $name -> cluster]} {
    error "spare_list.tcl: $name does not follow ${spare_prefix}_<cluster>_<kind>_<index>"
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    error "spare_list.tcl: $name is not placed"
  }
  lassign [$inst getLocation] x y
  lappend lines [list $cluster $name [format "%s %s %.3f %.3f %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $cluster]]
}
if {![llength $lines]} {
  error "spare_list.tcl: no spare cell in $::env(SPARE_DB)"
}

# Write them by cluster and name
set channel [open $::env(SPARE_LIST_OUT).tmp w]
puts $channel "# spare cells of [file tail $::env(SPARE_DB)], written by scripts/spare_list.tcl"
puts $channel "# instance cell x_um y_um cluster"
foreach line [lsort -dictionary -index 1 $lines] {
  puts $channel [lindex $line 2]
}
close $channel
file rename -force $::env(SPARE_LIST_OUT).tmp $::env(SPARE_LIST_OUT)
set clusters [llength [lsort -unique [lmap line $lines {lindex $line 0}]]]
puts "Wrote $::env(SPARE_LIST_OUT): [llength $lines] spare cells in $clusters clusters"

# tonatiuh_ibc revision 1.2 ECO: the router's full rule check of a routed database, in a session of its own
# The held route's scratch router leaves corner spacing, end-of-line and shorts between its wires and the special
# wiring that stands in for held nets, and between held wires and the cells placed under them, unreported (run 11:
# its own report was empty, and the sign-off found 288 markers). This session checks the real database.
# The default grid of 0.57 um cells took more than 38 GB over the whole die; cells of 2 um take about 25 GB and a
# minute on the flow's 8 threads.
source [file join [file dirname [file normalize [info script]]] .. flow library.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
}
set die [$block getDieArea]
set step [expr {2 * [$block getDbUnitsPerMicron]}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $::env(CHECK_RPT).tmp
file rename -force $::env(CHECK_RPT).tmp $::env(CHECK_RPT)
puts "ECO check: wrote $::env(CHECK_RPT)"

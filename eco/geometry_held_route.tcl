# tonatiuh_ibc revision 1.2 ECO: detailed route of the changed nets around held wires
# This session reads a DEF in which every net that the ECO keeps is special wiring (eco/held_wires.py hold), so the
# router sees those wires as fixed shapes and routes only the changed nets. It writes the routed DEF, from which the
# route stages copy the changed nets' wires into the ECO database (eco/geometry_held.tcl).
source [file join [file dirname [file normalize [info script]]] .. flow library.tcl]

read_physical
read_def $::env(HELD_DEF)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Take the routed nets' guides from the ECO database: a DEF holds none, and global_route makes none for a net that
# has wires, so the nets that keep their wires from the last attempt need the database's guides. Those of the
# changed nets come from the first stage's incremental global route, those of held nets named for this attempt
# from the release's.
read_guides $::env(HELD_GUIDES)

# Route in detail for six passes
# Violations that the first passes leave sit where a held wire blocks a changed net, which no later pass can
# mend, so the route stage routes the held nets that the report names again in its next attempt.
detailed_route -output_drc $::env(HELD_DRC) -droute_end_iter 6 -verbose 1
set violations 0
if {[file exists $::env(HELD_DRC)]} {
  set channel [open $::env(HELD_DRC)]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "ECO held route: $violations violations left"
write_def $::env(ROUTED_DEF)

# Net names of a database
read_db $::env(ECO_DATABASE)
set channel [open $::env(ECO_NETS) w]
foreach net [[ord::get_db_block] getNets] {
  puts $channel [string map {\\[ [ \\] ]} [$net getName]]
}
close $channel

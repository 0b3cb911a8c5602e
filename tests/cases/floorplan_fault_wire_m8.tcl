# Floorplan fault: a signal wire on M8
# expect: routing layers
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set net [$block findNet rst_n]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
$encoder addPoint 20000 20000
$encoder addPoint 40000 20000
$encoder end
write_db $::env(FAULT_OUT)

# Floorplan fault: die two columns of sites wider than the frozen outline
# expect: frozen outline
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 432}] [$die yMax]]
write_db $::env(FAULT_OUT)

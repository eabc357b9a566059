# A bank outline drawn 20 um wider than its floorplan sized it, which lowers utilization by
# about seven points. Reads KVE_DATABASE and writes KVE_OUTPUT.
read_db $::env(KVE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wider [expr {20 * $dbu}]

set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $wider}] [$core yMax]]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $wider}] [$die yMax]]

write_db $::env(KVE_OUTPUT)

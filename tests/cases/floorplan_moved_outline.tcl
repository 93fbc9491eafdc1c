# expect: outline
# The outline grown by two rows and four sites on each side, still a 2:1 rectangle.
read_db build/flow/detail_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set grow_x [expr {int([ord::microns_to_dbu 3.68])}]
set grow_y [expr {int([ord::microns_to_dbu 5.44])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2 * $grow_x}] [expr {[$die yMax] + $grow_y}]]
write_db $::env(CASE_DB)

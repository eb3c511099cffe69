read_db $::env(CHECKED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# die 20 um taller, and the core 40 rows shorter
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 20 * $dbu}]]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cut [expr {[$core yMax] - 40 * $row_height}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $cut} {
    odb::dbRow_destroy $row
  }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $cut]
write_db $::env(SPOILED_DB)

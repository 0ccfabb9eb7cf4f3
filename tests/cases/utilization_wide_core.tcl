# The core of a copy of the partition floorplan is widened by 60 um, which
# lowers the start utilization by about 3.5 points.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set grow [expr {60 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $grow}] [$core yMax]]
write_db $::env(CASE_COPY)

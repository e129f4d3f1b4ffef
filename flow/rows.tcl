# Placement rows

# Remove the rows under the macros; their keep-outs are blockages of their own.
# End the rows 4 um before each macro's side, where the grid's macro halo also ends the rails, and drop a row
# whose rail would pass within 2 um of a macro's top or bottom. A rail 0.07 um from a macro's Metal1
# obstruction breaks the spacing rule, a rail via under a TopMetal1 strap that crosses the macro's edge
# comes too close to the macro grid's vias, and a cell's n-well within 1.8 um of an SRAM's n-well at the
# SRAM's corner breaks NW.b1.
cut_rows -halo_width_x 4.0 -halo_width_y 2.0 -row_min_width 20

# Leave no rows under the grid's edge buses, where only one rail reaches the cell rails, and keep them out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clear [expr {round(($::env(EDGE_BUS_WIDTH) + 5.0) * $dbu)}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > [$core yMax] - $clear || [$box yMin] < [$core yMin] + $clear} {
        odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "Removed $removed rows under the edge buses"

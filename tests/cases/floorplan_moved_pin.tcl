# Floorplan with one pixel pin moved to the north edge

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move pix_tdata[0] from the west edge to the middle of the north edge
set bterm [$block findBTerm "pix_tdata\[0\]"]
foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]
}
puts "Moved pix_tdata\[0\] to the north edge"
write_def $::env(OUT_DEF)

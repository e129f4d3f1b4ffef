# Spare group shut in, for the reach check's negative

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Cover one group with obstructions on Metal1 to Metal4
set group $::env(GROUP)
set x0 [set y0 1e12]
set x1 [set y1 -1e12]
foreach inst [$block getInsts] {
    if {[string match spare_${group}_* [$inst getName]]} {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
if {$x1 < $x0} {
    utl::error FLW 992 "No spare group $group in the layout."
}
foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]
}
puts "Covered spare group $group on Metal1 to Metal4"
write_def $::env(OUT_DEF)

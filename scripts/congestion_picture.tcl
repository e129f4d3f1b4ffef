# Global-route congestion picture

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Drop the signal wires of the routed DEF, since the global router skips nets that are already wired
set removed 0
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "Removed the wires of $removed signal nets"

# Route with the flow's layers and capacity adjustments
source flow/routing_layers.tcl
global_route -congestion_iterations 30 -verbose

# Colour usage from 50% (blue) to 100% (red), without the legend, which would hide part of the area
gui::set_heatmap Routing DisplayMin 50
gui::set_heatmap Routing ShowLegend 0
save_image -width $::env(WIDTH) -area $::env(AREA) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(IMAGE)
puts "Wrote $::env(IMAGE)"

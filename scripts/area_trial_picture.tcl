# Floorplan trial picture

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Show macros, keep-outs, cells, the TopMetal1 straps and edge buses and the tap pins, without rails and wires
save_image -width $::env(WIDTH) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal5 false} \
    $::env(IMAGE)
puts "Wrote $::env(IMAGE)"

# Routing layers and global-route capacity

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Keep room on the crowded lower layers. Reserves of 0.65 on Metal2 and 0.5 on Metal3 left single tracks of
# overflow at the band macros' corners, while detailed routing closed in seconds, so these two keep less.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Abstract and netlist of the final layout

read_db $::env(IN_DB)

# Block every occupied layer over the whole outline. Metal1 to Metal5 and the TopMetal1 grid are then closed
# to the chip's router, which keeps TopMetal2 for its straps and reaches the supply only at the taps.
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
puts "Wrote $::env(OUT_LEF)"

# Leave out the fill, which joins no net. Antenna diodes stay, since they are devices on signal nets.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(OUT_NETLIST)
puts "Wrote $::env(OUT_NETLIST)"

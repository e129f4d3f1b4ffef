# Views of a placed or routed database

read_db $::env(IN_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(OUT_NETLIST)

# Hand-off views of the final layout at one corner

set corner $::env(CORNER)
set out $::env(OUT_DIR)
set top $::env(TOP)

# Read the corner's libraries, the layout and its parasitics
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(SPEF)

# Constrain the built trees as in the functional mode
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Write the constraints, the abstract and the parasitics once, with the slow corner
if {$corner eq "slow"} {
    write_sdc -no_timestamp $out/$top.sdc
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
}

# Drive the inputs ideally for the timing model. A driving cell would be counted into every arc of the
# model, and the chip's own drivers come on top.
set_drive 0 [all_inputs]
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

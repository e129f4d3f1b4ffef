# Metal-only ECO final views

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

# Join the supplies; cells and fill stay as the spare base has them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Count what the router finds open or touching on the final wiring
set faults [check_wiring -verbose]
puts "Metal-only wiring faults: $faults"

write_db $::env(OUT_DIR)/6_final.odb
write_def $::env(OUT_DIR)/6_final.def

# Leave fill, taps and diodes out of the netlist, as the flow does
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP.*)$} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog $::env(OUT_DIR)/6_final.v -remove_cells $physical

# Extract with the platform's rules for the flow's own timing views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_DIR)/6_final.spef

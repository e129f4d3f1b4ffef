# Spare base fill and final views

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

# Fill the sites that the groups left open, and nothing else
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
puts "Spare base fill: [expr {[llength [$block getInsts]] - $before}] fill cells added"
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Keep the spares from any later repair
set spares 0
foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
puts "Spare cells held dont_touch: $spares"

# Count what the router finds open or touching on the final wiring
set faults [check_wiring]
puts "Spare base wiring faults: $faults"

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

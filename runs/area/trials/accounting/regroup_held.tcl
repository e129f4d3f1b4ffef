# Tie cells grouped again after design repair, and design repair run once more on the result

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the flow's tie grouping from this clone, unless FLOW_DIR names another flow folder
if {![info exists ::env(FLOW_DIR)]} {
    set ::env(FLOW_DIR) [file normalize [file join [file dirname [info script]] .. .. .. .. flow]]
}
source $::env(FLOW_DIR)/ties.tcl

proc tie_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
puts "Ties after the flow's design repair: [tie_count]"
regroup_ties $::env(GROUP) 1
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/L_*]]
    }
}
detailed_placement
puts "Ties grouped by $::env(GROUP): [tie_count]"
estimate_parasitics -placement
repair_design -verbose -cap_margin 20 -slew_margin 20 -match_cell_footprint
puts "Ties after design repair again: [tie_count]"
report_check_types -max_fanout -max_slew -max_capacitance -violators > checks_$::env(GROUP).txt

# Tie cells that design repair adds, with the flow's settings and with block pins allowed to share ties

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(SETTING) ne "flow"} {
    set_opt_config {*}$::env(SETTING)
}
estimate_parasitics -placement
proc tie_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
puts "Ties before repair: [tie_count]"
repair_design -verbose -cap_margin 20 -slew_margin 20 -match_cell_footprint
puts "Ties after repair: [tie_count]"

# SRAM clock branch and repair after the register trees, with a lead window for each SRAM

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Lead of the SRAM clock pins over the mean register arrival at the slow corner: 0.8 to 1.3 ns, or the window that
# SRAM_LEAD_WINDOWS gives an instance pattern (pattern=least:most). Aim 0.15 ns below each window's middle, since
# the routed register tree comes out that much later than its estimate here.
set ::lead_windows [list * 0.8 1.3]
foreach entry $::env(SRAM_LEAD_WINDOWS) {
    if {![regexp {^([^=]+)=([0-9.]+):([0-9.]+)$} $entry -> pattern least most]} {
        utl::error FLW 973 "SRAM_LEAD_WINDOWS entry $entry is not pattern=least:most."
    }
    set ::lead_windows [linsert $::lead_windows 0 $pattern $least $most]
}

proc lead_window {inst_name} {
    foreach {pattern least most} $::lead_windows {
        if {[string match $pattern $inst_name]} {
            return [list $least $most [expr {($least + $most) / 2.0 - 0.15}]]
        }
    }
}

# Time the rising clk edge at a pin of the slow corner, midway between early and late
proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 [get_pins $pin]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 970 "No rising edge of clk reaches $pin."
    }
    return [expr {($early + $late) / 2.0}]
}

# Measure each SRAM's lead from its latest clock pin
proc sram_leads {} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    set leads [dict create]
    foreach entry $::sram_clock_pins {
        lassign $entry inst_name pin_name
        set lead [expr {$mean - [slow_arrival $inst_name/$pin_name]}]
        if {![dict exists $leads $inst_name] || $lead < [dict get $leads $inst_name]} {
            dict set leads $inst_name $lead
        }
    }
    return [list $mean $leads]
}

proc report_leads {title} {
    lassign [sram_leads] mean leads
    puts [format "%s: clk reaches its registers at %.3f ns on average at the slow corner" $title $mean]
    dict for {inst_name lead} $leads {
        lassign [lead_window $inst_name] least most
        puts [format "  %-26s leads by %.3f ns (window %.2f to %.2f)" $inst_name $lead $least $most]
    }
    return $leads
}

# Smallest margin of any SRAM's lead over its aim
proc least_over_aim {leads} {
    set least 1e9
    dict for {inst_name lead} $leads {
        set least [expr {min($least, $lead - [lindex [lead_window $inst_name] 2])}]
    }
    return $least
}

# Hang the SRAM clock pins on a branch of their own, fed at the clock port ahead of the register tree
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] sram_clock_root]
set branch [odb::dbNet_create $block sram_clock]
$branch setSigType CLOCK
[$root findITerm A] connect [$block findNet clk]
[$root findITerm X] connect $branch
$root setLocation $port_x [expr {[$port_box yMax] + 20 * $dbu}]
$root setPlacementStatus PLACED
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] connect $branch
}
global_connect
detailed_placement

# Build the branch from strong buffers far apart, since it must reach the far SRAMs a nanosecond before the registers
clock_tree_synthesis -clk_nets sram_clock -buf_list sg13g2_buf_16 -sink_clustering_size 8 -distance_between_buffers 500
set ::clock_tree_built 1
read_sdc $::env(VENC_SDC)
set leads [report_leads "SRAM branch built"]

# Delay the register tree at its root until every SRAM leads by at least its aim. Stopping short of the aim, as the
# common script does, left the window SRAMs under 1.25 ns at global route.
set register_roots {}
foreach iterm [[$block findNet clk] getITerms] {
    if {[$iterm getInst] ne $root} {
        lappend register_roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
set location [list [expr {$port_x / double($dbu)}] [expr {[$port_box yMax] / double($dbu) + 40}]]
for {set stage 1} {$stage <= 10 && [least_over_aim $leads] < 0.0} {incr stage} {
    set delay [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $register_roots -location $location \
        -buffer_name register_clock_delay -net_name register_clock_delay_net]
    set register_roots [list [$delay getName]/A]
    detailed_placement
    set leads [report_leads "Register tree delayed by $stage stages"]
}

# Delay each SRAM that leads by too much, with one buffer ahead of its pins on each leaf net
dict for {inst_name lead} $leads {
    set aim [lindex [lead_window $inst_name] 2]
    for {set stage 1} {$stage <= 8 && $lead > $aim + 0.1} {incr stage} {
        set groups [dict create]
        foreach entry $::sram_clock_pins {
            lassign $entry name pin_name
            if {$name eq $inst_name} {
                set iterm [[$block findInst $name] findITerm $pin_name]
                dict lappend groups [[$iterm getNet] getName] $name/$pin_name
            }
        }
        dict for {net_name pins} $groups {
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name sram_clock_delay \
                -net_name sram_clock_delay_net
        }
        detailed_placement
        set lead [dict get [lindex [sram_leads] 1] $inst_name]
    }
}
set leads [report_leads "SRAM branch balanced"]
dict for {inst_name lead} $leads {
    lassign [lead_window $inst_name] least most
    if {$lead < $least || $lead > $most} {
        utl::warn FLW 971 [format "%s leads by %.3f ns, outside %.2f to %.2f ns." $inst_name $lead $least $most]
    }
}

# Repair setup and hold at both corners against the built trees
repair_timing_helper
detailed_placement
global_connect
report_leads "Trees after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Scan chain stitching

source [file join [file dirname [info script]] ties.tcl]

set ::scan_chain_count 8
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follow a net upstream through buffers, inverters and clock gates; return a port, a cell pin or nothing
proc trace_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return {}
        }
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [list port [[lindex $bterms 0] getName]]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list cell $inst]
        }
    }
    return {}
}

# Find the clock port that reaches a flop's clock pin
proc clock_domain {inst} {
    set source [trace_source [[$inst findITerm CLK] getNet]]
    if {[lindex $source 0] ne "port"} {
        utl::error FLW 920 "No clock port reaches [$inst getName]."
    }
    return [lindex $source 1]
}

# Collect the scan flops with their place and clock
set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set domain_of $inst [clock_domain $inst]
    lappend flops [list $inst $x $y]
}
set clocks [lsort -unique [dict values $domain_of]]
puts "Stitching [llength $flops] scan flops on clocks $clocks"
foreach clock $clocks {
    if {$clock ni {clk hclk}} {
        utl::error FLW 921 "Scan flops on an unexpected clock $clock."
    }
}

# Mark the first stage of each synchronizer, fed from a port or from the other clock
set first_stages [dict create]
foreach entry $flops {
    set inst [lindex $entry 0]
    foreach pin {D RESET_B} {
        set source [trace_source [[$inst findITerm $pin] getNet]]
        set kind [lindex $source 0]
        if {$kind eq "port" && ![regexp {^(clk|hclk)$} [lindex $source 1]]} {
            dict set first_stages $inst 1
        } elseif {$kind eq "cell" && [dict exists $domain_of [lindex $source 1]] &&
                  [dict get $domain_of [lindex $source 1]] ne [dict get $domain_of $inst]} {
            dict set first_stages $inst 1
        }
    }
}
puts "Found [dict size $first_stages] synchronizer first stages"

proc move_first_stage_off_end {members first_stages} {
    set last [expr {[llength $members] - 1}]
    if {$last < 1 || ![dict exists $first_stages [lindex $members $last]]} {
        return $members
    }
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
        set candidate [lindex $members $i]
        if {![dict exists $first_stages $candidate]} {
            set members [lreplace $members $i $i [lindex $members $last]]
            return [lreplace $members $last $last $candidate]
        }
    }
    return $members
}

# Order the flops along a snake of narrow vertical strips and cut it into balanced chains
set strip [expr {100 * $dbu}]
set ordered [sort_by_snake $flops $strip]
set total [llength $ordered]
set chains {}
set first 0
for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set length [expr {$total / $::scan_chain_count + ($chain < $total % $::scan_chain_count ? 1 : 0)}]
    set members {}
    foreach entry [lrange $ordered $first [expr {$first + $length - 1}]] {
        lappend members [lindex $entry 0]
    }
    incr first $length

    # Put the fabric-clock flops first, so that a chain changes clock once
    set fabric {}
    set core {}
    foreach inst $members {
        if {[dict get $domain_of $inst] eq "hclk"} {
            lappend fabric $inst
        } else {
            lappend core $inst
        }
    }

    # End no segment on a synchronizer's first stage, since a lockup latch or scan_out would load it
    set fabric [move_first_stage_off_end $fabric $first_stages]
    set core [move_first_stage_off_end $core $first_stages]
    lappend chains [concat $fabric $core]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [unique_name scan_net]]
        $iterm connect $net
    }
    return $net
}

proc place_between {inst a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    $inst setLocation [expr {([$box_a xMin] + [$box_b xMin]) / 2}] [expr {([$box_a yMin] + [$box_b yMin]) / 2}]
    $inst setPlacementStatus PLACED
}

# Take the scan outputs from the cells that hold them low
proc free_output_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [unique_name scan_out_net]]
        $bterm connect $net
        return $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
    return $net
}

proc input_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [unique_name scan_in_net]]
        $bterm connect $net
    }
    return $net
}

# Stitch each chain: scan_in, flops, a lockup latch where the clock changes, and the gated scan_out
set lockup_master [$db findMaster sg13g2_dllrq_1]
set gate_master [$db findMaster sg13g2_and2_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_net NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
        set tie_net [[$inst findITerm L_HI] getNet]
        break
    }
}
set report {}
for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set previous_net [input_port_net "scan_in\[$chain\]"]
    set previous {}
    set elements {}
    foreach inst $members {
        if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $inst]} {
            set lockup [odb::dbInst_create $block $lockup_master [unique_name scan_lockup]]
            [$lockup findITerm D] connect $previous_net
            [$lockup findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            if {$tie_net ne "NULL"} {
                [$lockup findITerm RESET_B] connect $tie_net
            }
            set previous_net [output_net $lockup Q]
            place_between $lockup $previous $inst
            lappend elements [list [$lockup getName] [dict get $domain_of $previous] lockup]
        }
        [$inst findITerm SCD] connect $previous_net
        set previous_net [output_net $inst Q]
        set previous $inst
        lappend elements [list [$inst getName] [dict get $domain_of $inst] flop]
    }
    set out_net [free_output_port "scan_out\[$chain\]"]
    set gate [odb::dbInst_create $block $gate_master [unique_name scan_out_gate]]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $out_net
    place_between $gate $previous $previous
    lappend report [list $chain [llength $members] $elements]
}

# Give the tied pins shared tie cells near them
regroup_ties 8 1

# Join the new cells to the rails
global_connect

# Write the chains for the scan-shift simulation
set path [file join $::env(RESULTS_DIR) scan_chains.txt]
set out [open $path w]
puts $out "# Scan chains of [$block getName]: chain, position, instance, clock, kind"
foreach entry $report {
    lassign $entry chain length elements
    puts $out "chain $chain length $length in scan_in\[$chain\] out scan_out\[$chain\] enable scan_en"
    set position 0
    foreach element $elements {
        puts $out "$chain $position [lindex $element 0] [lindex $element 1] [lindex $element 2]"
        incr position
    }
}
close $out
foreach entry $report {
    puts "Scan chain [lindex $entry 0]: [lindex $entry 1] flops"
}
puts "Wrote $path"

# Spare output reach on a routed layout

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold every routed net as special wiring, which the router leaves in place
set held 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}

# Join the outputs of each group in one trial net
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        dict lappend groups $group $inst
    }
}
if {[dict size $groups] == 0} {
    utl::error FLW 990 "The layout holds no spare group."
}
set pins 0
dict for {group insts} $groups {
    set trial [odb::dbNet_create $block spare_${group}_reach]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $trial
                incr pins
            }
        }
    }
}
puts "Held $held routed nets; [dict size $groups] trial nets join $pins spare outputs"

# Route the trial nets below the straps
set_routing_layers -signal Metal1-Metal4
global_route -allow_congestion
set report $::env(OUT_DIR)/spare_reach_drc.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -droute_time_limit 60 -output_drc $report

# Refuse each group whose trial net stayed open or that a violation touches
set boxes {}
set handle [open $report]
while {[gets $handle line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend boxes [list [expr {$x0 * $dbu}] [expr {$y0 * $dbu}] [expr {$x1 * $dbu}] [expr {$y1 * $dbu}]]
    }
}
close $handle
set refused {}
dict for {group insts} $groups {
    set faults {}
    if {[[$block findNet spare_${group}_reach] getWire] eq "NULL"} {
        lappend faults "open"
    }
    foreach inst $insts {
        set box [$inst getBBox]
        foreach violation $boxes {
            lassign $violation x0 y0 x1 y1
            if {$x1 >= [$box xMin] && $x0 <= [$box xMax] && $y1 >= [$box yMin] && $y0 <= [$box yMax]} {
                lappend faults "violation at [$inst getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        lappend refused $group
        puts "Group $group refused: [lindex $faults 0]"
    }
}
puts "Spare reach: [expr {[dict size $groups] - [llength $refused]}] of [dict size $groups] groups reach every output, [llength $boxes] violations"
if {[llength $refused] > 0} {
    utl::error FLW 991 "[llength $refused] spare groups leave an output unreached: [join $refused {, }]."
}
puts "SPARE REACH PASSED"

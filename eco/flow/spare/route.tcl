# Spare groups' trial route and tie route, every other net held

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set mode $::env(ROUTE_MODE)

# Hold every routed net as fixed metal: its shapes become special wires, which the router leaves alone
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

# Collect the groups and their tie nets
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
set routed {}
foreach group [dict keys $groups] {
    foreach tie {lo hi} {
        lappend routed [$block findNet spare_${group}_$tie]
    }
}

# For the trial, join every output of a group in one more net, so that the route must reach each output pin
if {$mode eq "trial"} {
    foreach group [dict keys $groups] {
        set trial [odb::dbNet_create $block spare_${group}_trial]
        foreach inst [dict get $groups $group] {
            if {[regexp {_(tielo|tiehi)$} [$inst getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $trial
                }
            }
        }
        lappend routed $trial
    }
    set layers {Metal1 Metal4}
} else {
    set layers {Metal1 Metal2}
}
puts "Held $held routed nets as special wires; [llength $routed] nets to route on [join $layers { to }]"

# Route on the mode's layers
set_routing_layers -signal [join $layers -]
if {[info exists ::env(ROUTE_LAYERS)]} {
    set layers $::env(ROUTE_LAYERS)
}
global_route -allow_congestion
if {[catch {detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
        -droute_time_limit 60 -output_drc $::env(DRC_REPORT) -verbose 1} message]} {
    puts "Spare $mode route failed: $message"
    exit 1
}

# Refuse each group that a violation or an open touches, with the box of its cells
set dbu [$block getDbUnitsPerMicron]
set boxes {}
set handle [open $::env(DRC_REPORT)]
while {[gets $handle line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        lappend boxes [list $x1 $y1 $x2 $y2]
    }
}
close $handle
set opens [check_wiring -verbose]
set unrouted 0
set refused [open $::env(REFUSED) w]
set reached 0
foreach group [dict keys $groups] {
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach inst [dict get $groups $group] {
        set box [$inst getBBox]
        set x0 [expr {min($x0, double([$box xMin]) / $dbu)}]
        set y0 [expr {min($y0, double([$box yMin]) / $dbu)}]
        set x1 [expr {max($x1, double([$box xMax]) / $dbu)}]
        set y1 [expr {max($y1, double([$box yMax]) / $dbu)}]
    }
    set faults 0
    foreach violation $boxes {
        lassign $violation vx0 vy0 vx1 vy1
        if {$vx1 >= $x0 - 2 && $vx0 <= $x1 + 2 && $vy1 >= $y0 - 2 && $vy0 <= $y1 + 2} {
            incr faults
        }
    }
    set pins 0
    foreach suffix [expr {$mode eq "trial" ? {lo hi trial} : {lo hi}}] {
        set net [$block findNet spare_${group}_$suffix]
        if {[$net getWire] eq "NULL"} {
            incr faults
            incr unrouted
        }
        incr pins [llength [$net getITerms]]
    }
    if {$faults > 0} {
        puts $refused [format "%s %.2f %.2f %.2f %.2f" $group $x0 $y0 $x1 $y1]
        puts [format "Group %s refused: %d faults by its cells at %.1f %.1f" $group $faults $x0 $y0]
    } else {
        incr reached
    }
    puts [format "Group %s: %d pins on %s nets, %d faults" $group $pins $mode $faults]
}
close $refused
puts "Spare $mode route: [llength $boxes] violations, $opens wiring faults, $unrouted nets unrouted, $reached of [dict size $groups] groups reached"

# Write the routed nets alone for the splice; the trial's wires are dropped
if {$mode eq "trial"} {
    exit 0
}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
    }
}
write_def $::env(OUT_DEF)

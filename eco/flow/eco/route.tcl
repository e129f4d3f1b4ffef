# ECO routing of the changed nets, every other net held

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

# The router moves neighbouring wires in any incremental round, so every routed net whose pins did not change
# becomes a special net with its shapes as special wires. They then stand as fixed metal. The changed nets keep
# their frozen wires, which the router completes.
set changed_names [dict create]
set handle [open $::env(CHANGED_NETS)]
while {[gets $handle line] >= 0} {
    dict set changed_names [string trim $line] 1
}
close $handle
set changed {}
set fresh [dict create]
set held 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[dict exists $changed_names [$net getName]]} {
        lappend changed $net
        if {[$net getWire] eq "NULL"} {
            dict set fresh [$net getName] 1
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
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
if {[llength $changed] != [dict size $changed_names]} {
    utl::error FLW 961 "Of [dict size $changed_names] changed nets only [llength $changed] are in the design."
}
puts "Held $held routed nets as special wires; [llength $changed] nets to route"
set out [open $::env(NET_LIST) w]
foreach net $changed {
    puts $out [$net getName]
}
close $out

# Hold every frozen cell in place; the new cells may move where the held wires shut their pins in
set new_cells {}
set handle [open $::env(CELL_LIST)]
while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "new"} {
        lappend new_cells [$block findInst [lindex $line 1]]
    }
}
close $handle
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus FIRM
    }
}

# Route the changed nets on Metal1 to Metal4, below the grid's Metal5 straps. Metal1 is open to them, since the
# held wires above the fill sites leave some new pins no other way in. A changed net that crossed a macro row
# on Metal5 is routed anew below it, so Metal5 loses that net's wires and gains none.
set_routing_layers -signal Metal1-Metal4 -clock Metal2-Metal4

proc violation_boxes {report} {
    set boxes {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [list $x1 $y1 $x2 $y2]
        }
    }
    close $handle
    return $boxes
}

# Route, and move each new cell that a violation touches away from its site, until the route is clean
set dbu [$block getDbUnitsPerMicron]
set rounds 0
set blockages {}
while 1 {
    incr rounds
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    global_route -allow_congestion

    # Repair antennas of the changed nets with the flow's margin; a diode that lands on a held net goes again
    repair_antennas sg13g2_antennanp -ratio_margin 30
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            continue
        }
        set diode_net [[$inst findITerm A] getNet]
        if {$diode_net ne "NULL" && [$diode_net isSpecial]} {
            odb::dbInst_destroy $inst
        }
    }

    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -droute_time_limit 60 -quick \
        -output_drc $::env(DRC_REPORT) -verbose 1
    set boxes [violation_boxes $::env(DRC_REPORT)]
    puts "ECO route round $rounds: [llength $boxes] violations"
    if {[llength $boxes] == 0 || $rounds >= 4} {
        break
    }

    # Block the sites of the new cells beside a violation and place them again
    set moved {}
    foreach inst $new_cells {
        set box [$inst getBBox]
        foreach violation $boxes {
            lassign $violation x1 y1 x2 y2
            if {$x2 * $dbu >= [$box xMin] - 2 * $dbu && $x1 * $dbu <= [$box xMax] + 2 * $dbu &&
                $y2 * $dbu >= [$box yMin] - 2 * $dbu && $y1 * $dbu <= [$box yMax] + 2 * $dbu} {
                lappend moved $inst
                break
            }
        }
    }
    if {[llength $moved] == 0} {
        break
    }
    foreach inst $moved {
        set box [$inst getBBox]
        lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $dbu}] [$box yMin] \
            [expr {[$box xMax] + $dbu}] [$box yMax]]
        puts "Moving [$inst getName] off its site at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]"
    }
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $fresh [$net getName]] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    detailed_placement
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

# Drop the held nets' special wires, which the DEF can't always write as paths; the splice takes only the
# changed nets from this session
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
    }
}

# Give the cells their status back
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
write_def $::env(OUT_DEF)

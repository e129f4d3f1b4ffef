# Edge buses and power taps

# Each rail is fed through five taps on TopMetal1: VDD at one sixth, one half and five sixths of the
# width on the north edge and at one third and two thirds on the south edge, VSS the mirror image.
# A bus along each edge spreads a tap's current over its third of the width: VDD along the north
# edge and VSS along the south edge. The other rail's straps stop short of the bus, but for the two
# that carry its taps at one third and two thirds, which pass through a gap in the bus.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set top_layer [$tech findLayer TopMetal1]
set bus_height [expr {round($::env(EDGE_BUS_WIDTH) * $dbu)}]
set gap [expr {round(5.0 * $dbu)}]

# Split each bus along its length by a slot 3 um wide, 10 um inside the core edge. TopMetal1 wider than
# 30 um needs slits (Slt.c.TM1), and the whole bus, core margin included, is 35.34 um. The rail's own
# straps cross the slot every strap pitch, and the taps stand on the outer part.
set slot_offset [expr {round(10.0 * $dbu)}]
set slot_width [expr {round(3.0 * $dbu)}]
set core_x0 [$core xMin]
set core_width [expr {[$core xMax] - [$core xMin]}]

# Collect the TopMetal1 straps of a rail
proc rail_straps {net layer} {
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] eq "STRIPE"} {
                lappend straps [list $swire $box]
            }
        }
    }
    return $straps
}

proc strap_center {box} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc nearest_strap {straps x} {
    set best {}
    foreach strap $straps {
        set center [strap_center [lindex $strap 1]]
        if {$best eq "" || abs($center - $x) < abs([strap_center [lindex $best 1]] - $x)} {
            set best $strap
        }
    }
    return $best
}

# Remove the vias of a net that lie inside a rectangle
proc remove_vias {net x0 y0 x1 y1} {
    set removed 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    return $removed
}

# Draw a bus along one edge and shorten the other rail's straps there
proc edge_bus {bus_net other_net edge bus_height gap slot_offset slot_width} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set top_layer [[ord::get_db_tech] findLayer TopMetal1]
    set core_x0 [$core xMin]
    set core_width [$core dx]
    if {$edge eq "north"} {
        set bus_y0 [expr {[$core yMax] - $bus_height}]
        set bus_y1 [$die yMax]
        set slot_y1 [expr {[$core yMax] - $slot_offset}]
        set slot_y0 [expr {$slot_y1 - $slot_width}]
    } else {
        set bus_y0 [$die yMin]
        set bus_y1 [expr {[$core yMin] + $bus_height}]
        set slot_y0 [expr {[$core yMin] + $slot_offset}]
        set slot_y1 [expr {$slot_y0 + $slot_width}]
    }

    # Keep the other rail's straps at one third and two thirds, which carry its taps on this edge
    set other_straps [rail_straps $other_net $top_layer]
    set passing {}
    foreach fraction {0.333333333 0.666666667} {
        lappend passing [lindex [nearest_strap $other_straps [expr {$core_x0 + $core_width * $fraction}]] 1]
    }
    set cut 0
    foreach strap $other_straps {
        lassign $strap swire box
        if {[lsearch -exact $passing $box] >= 0 || [$box yMax] <= $bus_y0 - $gap || [$box yMin] >= $bus_y1 + $gap} {
            continue
        }
        set x0 [$box xMin]
        set x1 [$box xMax]
        if {$edge eq "north"} {
            set y0 [$box yMin]
            set y1 [expr {$bus_y0 - $gap}]
            remove_vias $other_net $x0 $y1 $x1 [$box yMax]
        } else {
            set y0 [expr {$bus_y1 + $gap}]
            set y1 [$box yMax]
            remove_vias $other_net $x0 [$box yMin] $x1 $y0
        }
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $top_layer $x0 $y0 $x1 $y1 STRIPE
        incr cut
    }

    # Draw both parts of the bus in pieces around the passing straps
    set swire [lindex [$bus_net getSWires] 0]
    foreach {part_y0 part_y1} [list $bus_y0 $slot_y0 $slot_y1 $bus_y1] {
        set start [$die xMin]
        foreach box [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $passing] {
            odb::dbSBox_create $swire $top_layer $start $part_y0 [expr {[$box xMin] - $gap}] $part_y1 STRIPE
            set start [expr {[$box xMax] + $gap}]
        }
        odb::dbSBox_create $swire $top_layer $start $part_y0 [$die xMax] $part_y1 STRIPE
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "Drew the %s bus along the %s edge in two parts, %.2f and %.2f um wide, and shortened %d %s straps" \
        [$bus_net getName] $edge [expr {($slot_y0 - $bus_y0) / double($dbu)}] [expr {($bus_y1 - $slot_y1) / double($dbu)}] \
        $cut [$other_net getName]]
}

# Give the rail a pin at a tap: a square of 6 um on its TopMetal1, so that metal lies under the whole pin
proc add_tap_pin {net box x y} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net [$net getName]]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set half [expr {3 * [$block getDbUnitsPerMicron]}]
    set x0 [expr {min([$box xMax] - 2 * $half, max([$box xMin], $x - $half))}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$box getTechLayer] $x0 [expr {$y - $half}] [expr {$x0 + 2 * $half}] [expr {$y + $half}]
    $pin setPlacementStatus FIRM
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
edge_bus $vdd $vss north $bus_height $gap $slot_offset $slot_width
edge_bus $vss $vdd south $bus_height $gap $slot_offset $slot_width

# Remove the rail pins that the grid generator drew where the straps meet the die edge. The edge buses cut
# some of those straps short, which leaves their pins without metal. The taps get pins of their own.
foreach net [list $vdd $vss] {
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}

# Place each tap on the rail's TopMetal1, 5 um inside the core edge, as near its fraction as the metal allows
set taps [dict create \
    VDD [list north {1 6} north {1 2} north {5 6} south {1 3} south {2 3}] \
    VSS [list south {1 6} south {1 2} south {5 6} north {1 3} north {2 3}]]
set lines {}
dict for {rail points} $taps {
    set net [$block findNet $rail]
    set entries {}
    foreach {edge fraction} $points {
        lassign $fraction numerator denominator
        set target [expr {$core_x0 + $core_width * $numerator / $denominator}]
        if {$edge eq "north"} {
            set y [expr {[$core yMax] - 5 * $dbu}]
        } else {
            set y [expr {[$core yMin] + 5 * $dbu}]
        }
        set best {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $top_layer || $y < [$box yMin] || $y > [$box yMax]} {
                    continue
                }
                set inner [expr {min([$box xMax] - $dbu, max([$box xMin] + $dbu, $target))}]
                if {$best eq "" || abs($inner - $target) < abs($best - $target)} {
                    set best $inner
                    set best_box $box
                }
            }
        }
        if {$best eq ""} {
            utl::error FLW 940 "No TopMetal1 of $rail reaches the $edge edge."
        }
        add_tap_pin $net $best_box $best $y
        lappend entries [format {["TopMetal1", %.2f, %.2f]} [expr {$best / double($dbu)}] [expr {$y / double($dbu)}]]
        puts [format "Tap %s on the %s edge at %d/%d: x %.2f (aim %.2f), y %.2f" $rail $edge $numerator $denominator \
            [expr {$best / double($dbu)}] [expr {$target / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    lappend lines "sources.$rail = \[[join $entries {, }]\]"
}

set path [file join $::env(RESULTS_DIR) power_sources.toml]
set out [open $path w]
puts $out "# Power taps of the grid, for the \[power\] table of the sign-off configuration"
foreach line $lines {
    puts $out $line
}
close $out
puts "Wrote $path"

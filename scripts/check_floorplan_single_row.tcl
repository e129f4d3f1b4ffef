# Floorplan check, single window row

# Plan
set window_keep_out 15.0
set band_keep_out 30.0
set window_clearance 60.0
set least_channel 110.0
set window_x {9.60 799.68 1704.80 2494.88}
set window_order {u_sram_win_a0 u_sram_win_a1 u_sram_win_b0 u_sram_win_b1}
set least_band_middle 140.0
set most_pair_gap 5.6
set table_place west

# Macro row, orientation and keep-outs
set windows_north {}
set windows_south {}
set band {}
set south_edge {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set edge [pin_edge $inst]
    set where [format "%s (%s) at %.2f %.2f %s, pins %s" $name $master [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $edge]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$where is not fixed"
    }
    set pin_keep_out [expr {[regexp {u_sram_win_} $name] ? $window_keep_out : $band_keep_out}]
    set depth [expr {round($pin_keep_out * $dbu) - round(0.1 * $dbu)}]
    if {[regexp {u_sram_win_[ab][01]\M} $name] && [string match RM_IHPSG13_1P_1024x64* $master]} {
        if {[$box yMax] == [$core yMax] && [$inst getOrient] eq "R0" && $edge eq "south"} {
            pass "$where stands in the window row on the north edge facing the band"
        } else {
            fail "$where must stand on the north core edge in R0 with its pins to the south"
        }
        lappend windows_north $inst
    } elseif {[regexp {u_sram_(qt|ct[01]|fifo_hi|fifo_lo)} $name]} {
        set on_edge [expr {[$box yMin] == [$core yMin] && [$inst getOrient] eq "MX" && $edge eq "north"}]
        set in_band [expr {[$box yMin] > [$core yMin] && [$inst getOrient] eq "R0" && $edge eq "south"}]
        if {$on_edge} {
            pass "$where stands on the south edge facing the band"
            lappend south_edge $inst
        } elseif {$in_band && [regexp {u_sram_(qt|ct[01])} $name]} {
            pass "$where stands in the band facing the south edge"
        } else {
            fail "$where must stand on the south core edge in MX with its pins to the north"
        }
        lappend band $inst
    } else {
        fail "$where is no macro of the plan"
    }

    # Hold the pin edge's keep-out clear
    set strip [clip [strip_of $inst $edge $depth] $core]
    set strip_area [expr {double([lindex $strip 2] - [lindex $strip 0]) * ([lindex $strip 3] - [lindex $strip 1])}]
    set covered [expr {[union_area $keep_outs] + $strip_area - [union_area [concat $keep_outs [list $strip]]]}]
    if {$covered >= 0.999 * $strip_area} {
        pass [format "%s keeps %.0f um clear along its pin edge" $name $pin_keep_out]
    } else {
        fail [format "%s: only %.0f%% of the %.0f um along its pin edge is kept out" $name [expr {100 * $covered / $strip_area}] $pin_keep_out]
    }
}
if {[llength $windows_north] == 4 && [llength $band] == 5} {
    pass "nine macros: four 1024x64 window SRAMs in one row and five band macros"
} else {
    fail "macros: [llength $windows_north] 1024x64 window SRAMs in the row, [llength $band] band macros, not four and five"
}

# No cell may stand in a keep-out
check_keep_outs

# Band macros keep clear of the window row's pin edge
foreach inst $band {
    set box [$inst getBBox]
    set nearest 1e30
    foreach window $windows_north {
        set window_box [$window getBBox]
        if {[$box xMax] <= [$window_box xMin] || [$box xMin] >= [$window_box xMax]} {
            continue
        }
        set nearest [expr {min($nearest, [$window_box yMin] - [$box yMax])}]
    }
    set text [format "%s stands %.1f um from the nearest window pin edge (at least %.0f)" [$inst getName] [um $nearest] $window_clearance]
    if {[um $nearest] >= $window_clearance} {
        pass $text
    } else {
        fail $text
    }
}

# Window row at release 2.0's x, half A's banks west of half B's
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $windows_north]
set xs [lmap inst $row {format %.2f [um [[$inst getBBox] xMin]]}]
set names [lmap inst $row {regsub {^.*(u_sram_win_[ab][01]).*$} [$inst getName] {\1}}]
if {$xs eq $window_x && $names eq $window_order} {
    pass "the window row stands at x $window_x, [join $window_order {, }] from west to east"
} else {
    fail "the window SRAMs stand at x $xs as [join $names {, }], not at $window_x as [join $window_order {, }]"
}

# Find the channel that splits the window row
set spans [lsort -integer -index 0 [lmap inst $windows_north {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
set north_channel {0 0}
for {set i 1} {$i < [llength $spans]} {incr i} {
    set x0 [lindex $spans [expr {$i - 1}] 1]
    set x1 [lindex $spans $i 0]
    if {$x1 - $x0 > [lindex $north_channel 1] - [lindex $north_channel 0]} {
        set north_channel [list $x0 $x1]
    }
}
set width [um [expr {[lindex $north_channel 1] - [lindex $north_channel 0]}]]
set center [um [expr {([lindex $north_channel 0] + [lindex $north_channel 1]) / 2 - [$core xMin]}]]
set text [format "the window row's channel is %.1f um wide at %.0f%% of the width" $width [expr {100 * $center / [um [$core dx]]}]]
if {$width >= $least_channel && abs($center / [um [$core dx]] - 0.5) < 0.05} {
    pass $text
} else {
    fail $text
}

# Find the opening of the south edge below the channel, between the macros that stand on that edge
set channel_middle [expr {([lindex $north_channel 0] + [lindex $north_channel 1]) / 2}]
set south_channel [list [$core xMin] [$core xMax]]
foreach inst $south_edge {
    lassign [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] x0 x1
    if {$x1 <= $channel_middle} {
        lset south_channel 0 [expr {max([lindex $south_channel 0], $x1)}]
    } elseif {$x0 >= $channel_middle} {
        lset south_channel 1 [expr {min([lindex $south_channel 1], $x0)}]
    } else {
        lset south_channel {0 0}
    }
}
set text [format "the south edge is open at x %.2f to %.2f um below the channel" [um [lindex $south_channel 0]] \
    [um [lindex $south_channel 1]]]
if {[lindex $south_channel 0] <= [lindex $north_channel 0] && [lindex $south_channel 1] >= [lindex $north_channel 1]} {
    pass $text
} else {
    fail "$text, which must hold the channel's x"
}

# Band macros by kind
set fifos [dict create]
set tables {}
foreach inst $band {
    if {[regexp {u_sram_(fifo_hi|fifo_lo)} [$inst getName] -> half]} {
        dict set fifos $half $inst
    } else {
        lappend tables $inst
    }
}
proc span {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box xMax]]
}

# Put both FIFOs side by side on the south edge east of the opening, the high half at the east end
if {[dict size $fifos] == 2 && [llength $tables] == 3} {
    set fifo_hi [dict get $fifos fifo_hi]
    set fifo_lo [dict get $fifos fifo_lo]
    lassign [span $fifo_hi] hi_x0 hi_x1
    lassign [span $fifo_lo] lo_x0 lo_x1
    set text [format "the FIFOs stand at x %.2f (fifo_lo) and %.2f (fifo_hi)" [um $lo_x0] [um $hi_x0]]
    set east_end [::tcl::mathfunc::max {*}[lmap inst $band {lindex [span $inst] 1}]]
    if {$fifo_lo in $south_edge && $fifo_hi in $south_edge && $hi_x0 >= $lo_x1 &&
        $hi_x0 - $lo_x1 <= round($most_pair_gap * $dbu) && $hi_x1 == [$core xMax] && $hi_x1 == $east_end &&
        $lo_x0 >= [lindex $south_channel 1]} {
        pass "$text, side by side on the south edge east of the opening"
    } else {
        fail [format "%s; they must stand side by side on the south edge, at most %.1f um apart, east of the opening, with fifo_hi at the east end" \
            $text $most_pair_gap]
    }

    # Keep the tables in one abutted group: on the south edge west of the opening, or in the band over the FIFOs
    set tables [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tables]
    set faults {}
    foreach table $tables {
        if {[[$table getBBox] yMin] != [[[lindex $tables 0] getBBox] yMin]} {
            lappend faults "[$table getName] stands out of line"
        }
        if {$table_place eq "west" && ($table ni $south_edge || [lindex [span $table] 1] > [lindex $south_channel 0])} {
            lappend faults "[$table getName] is not on the south edge west of the opening"
        }
        if {$table_place eq "east" && ($table in $south_edge || [lindex [span $table] 1] > $hi_x1 ||
            [lindex [span $table] 1] <= $lo_x0)} {
            lappend faults "[$table getName] does not stand in the band over the FIFOs"
        }
    }
    for {set i 1} {$i < 3} {incr i} {
        set gap [expr {[lindex [span [lindex $tables $i]] 0] - [lindex [span [lindex $tables [expr {$i - 1}]]] 1]}]
        if {$gap < 0 || $gap > round($most_pair_gap * $dbu)} {
            lappend faults [format "%.2f um between %s and %s" [um $gap] [[lindex $tables [expr {$i - 1}]] getName] \
                [[lindex $tables $i] getName]]
        }
    }
    set names [join [lmap table $tables {regsub {^.*u_sram_(\w+).*$} [$table getName] {\1}}] ", "]
    set where [expr {$table_place eq "west" ? "on the south edge west of the opening" : "in the band over the FIFOs"}]
    if {[llength $faults] == 0} {
        pass [format "the tables (%s) stand abutted %s from x %.2f to %.2f" $names $where \
            [um [lindex [span [lindex $tables 0]] 0]] [um [lindex [span [lindex $tables end]] 1]]]
    } else {
        fail "the tables ($names) are no abutted group $where: [join $faults {; }]"
    }
} else {
    fail "the band holds [dict size $fifos] FIFOs and [llength $tables] tables, not two and three"
}

# Leave room between the keep-outs of band macros that face each other
set narrowest 1e30
set where {}
foreach upper $band {
    if {$upper in $south_edge} {
        continue
    }
    foreach lower $south_edge {
        if {min([lindex [span $upper] 1], [lindex [span $lower] 1]) <= max([lindex [span $upper] 0], [lindex [span $lower] 0])} {
            continue
        }
        set room [expr {[um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]] - 2 * $band_keep_out}]
        if {$room < $narrowest} {
            set narrowest $room
            set where "[$lower getName] and [$upper getName]"
        }
    }
}
if {$where eq ""} {
    pass "no band macros face each other across the band"
} elseif {$narrowest >= $least_band_middle} {
    pass [format "%.2f um between the keep-outs of facing band macros at the least (%s), at least %.0f" $narrowest $where \
        $least_band_middle]
} else {
    fail [format "only %.2f um between the keep-outs of %s, at least %.0f" $narrowest $where $least_band_middle]
}

# Band above the south macros and below the window row's pin edge for the west and east pins
set band_y0 [$core yMin]
foreach inst $south_edge {
    set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax])}]
}
set band_y1 [$die yMax]
foreach inst $windows_north {
    set band_y1 [expr {min($band_y1, [[$inst getBBox] yMin])}]
}

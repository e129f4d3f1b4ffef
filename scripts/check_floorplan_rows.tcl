# Floorplan check, two window rows

# Plan
set window_keep_out 15.0
set band_keep_out 30.0
set window_clearance 60.0
set least_channel 110.0
set window_x {9.60 799.68 1704.80 2494.88}
set least_band_middle 140.0
set most_pair_gap 5.6
set most_fifo_gap 100.0

# Macro rows, orientation and keep-outs
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set windows_north {}
set windows_south {}
set band {}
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
    if {[regexp {u_sram_win_a[0-3]} $name]} {
        if {[$box yMax] == [$core yMax] && [$inst getOrient] eq "R0" && $edge eq "south"} {
            pass "$where stands in the north window row facing the band"
        } else {
            fail "$where must stand on the north core edge in R0 with its pins to the south"
        }
        lappend windows_north $inst
    } elseif {[regexp {u_sram_win_b[0-3]} $name]} {
        if {[$box yMin] == [$core yMin] && [$inst getOrient] eq "MX" && $edge eq "north"} {
            pass "$where stands in the south window row facing the band"
        } else {
            fail "$where must stand on the south core edge in MX with its pins to the north"
        }
        lappend windows_south $inst
    } elseif {[regexp {u_sram_(qt|ct[01]|fifo_hi|fifo_lo)} $name]} {
        set center [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {($center > $middle && $edge eq "south") || ($center < $middle && $edge eq "north")} {
            pass "$where faces the band's center line"
        } else {
            fail "$where must face the band's center line"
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
if {[llength $windows_north] == 4 && [llength $windows_south] == 4 && [llength $band] == 5} {
    pass "thirteen macros: four in each window row and five in the band"
} else {
    fail "macros: [llength $windows_north] north, [llength $windows_south] south, [llength $band] in the band"
}

# No cell may stand in a keep-out
check_keep_outs

# Band macros keep clear of the window rows' pin edges
set row_edges [list]
foreach inst $windows_north {
    lappend row_edges [list $inst [[$inst getBBox] yMin]]
}
foreach inst $windows_south {
    lappend row_edges [list $inst [[$inst getBBox] yMax]]
}
foreach inst $band {
    set box [$inst getBBox]
    set nearest 1e30
    foreach entry $row_edges {
        lassign $entry window edge_y
        set window_box [$window getBBox]
        if {[$box xMax] <= [$window_box xMin] || [$box xMin] >= [$window_box xMax]} {
            continue
        }
        set gap [expr {$edge_y > [$box yMax] ? $edge_y - [$box yMax] : [$box yMin] - $edge_y}]
        set nearest [expr {min($nearest, $gap)}]
    }
    set text [format "%s stands %.1f um from the nearest window pin edge (at least %.0f)" [$inst getName] [um $nearest] $window_clearance]
    if {[um $nearest] >= $window_clearance} {
        pass $text
    } else {
        fail $text
    }
}

# Window rows at release 1.4's x
set xs [lsort -real [lmap inst [concat $windows_north $windows_south] {format %.2f [um [[$inst getBBox] xMin]]}]]
set expected [lsort -real [concat $window_x $window_x]]
if {$xs eq $expected} {
    pass "both window rows stand at x $window_x"
} else {
    fail "the window SRAMs stand at x $xs, not at $window_x in each row"
}

# Band macros by kind, and the side of the band that each stands on
set fifos [dict create]
set tables {}
foreach inst $band {
    if {[regexp {u_sram_(fifo_hi|fifo_lo)} [$inst getName] -> half]} {
        dict set fifos $half $inst
    } else {
        lappend tables $inst
    }
}
proc band_side {inst} {
    global middle
    set box [$inst getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2.0 > $middle ? "north" : "south"}]
}
proc span {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box xMax]]
}

# Put no two FIFOs in one column, and both on one side at the east end with the high half nearest the east edge
if {[dict size $fifos] == 2 && [llength $tables] == 3} {
    set fifo_hi [dict get $fifos fifo_hi]
    set fifo_lo [dict get $fifos fifo_lo]
    lassign [span $fifo_hi] hi_x0 hi_x1
    lassign [span $fifo_lo] lo_x0 lo_x1
    set shared [expr {min($hi_x1, $lo_x1) - max($hi_x0, $lo_x0)}]
    if {$shared <= 0} {
        pass "no column holds both FIFOs"
    } else {
        fail [format "both FIFOs stand in one column, %.2f um of x in common" [um $shared]]
    }
    set fifo_side [band_side $fifo_hi]
    set sides [lsort -unique [list [band_side $fifo_lo] $fifo_side]]
    set text [format "the FIFOs stand on the band's %s side%s, fifo_lo at x %.2f and fifo_hi at x %.2f" \
        [join $sides " and "] [expr {[llength $sides] > 1 ? "s" : ""}] [um $lo_x0] [um $hi_x0]]
    set east_end [::tcl::mathfunc::max {*}[lmap inst $band {lindex [span $inst] 1}]]
    if {[band_side $fifo_lo] eq $fifo_side && [[$fifo_lo getBBox] yMin] == [[$fifo_hi getBBox] yMin] &&
        $hi_x0 >= $lo_x1 && $hi_x1 == $east_end && $hi_x0 - $lo_x1 <= round($most_fifo_gap * $dbu)} {
        pass "$text, side by side"
    } else {
        fail [format "%s; they must stand on one side at most %.0f um apart, fifo_hi the easternmost band macro" $text \
            $most_fifo_gap]
    }

    # Keep the tables in one abutted group on the other side, west of or over the FIFOs
    set tables [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tables]
    set faults {}
    foreach table $tables {
        if {[band_side $table] eq $fifo_side} {
            lappend faults "[$table getName] stands on the FIFOs' side"
        }
        if {[[$table getBBox] yMin] != [[[lindex $tables 0] getBBox] yMin]} {
            lappend faults "[$table getName] stands out of line"
        }
    }
    for {set i 1} {$i < 3} {incr i} {
        set gap [expr {[lindex [span [lindex $tables $i]] 0] - [lindex [span [lindex $tables [expr {$i - 1}]]] 1]}]
        if {$gap < 0 || $gap > round($most_pair_gap * $dbu)} {
            lappend faults [format "%.2f um between %s and %s" [um $gap] [[lindex $tables [expr {$i - 1}]] getName] \
                [[lindex $tables $i] getName]]
        }
    }
    if {[lindex [span [lindex $tables end]] 1] > $hi_x1} {
        lappend faults "the tables reach east of fifo_hi"
    }
    set names [join [lmap table $tables {regsub {^.*u_sram_(\w+).*$} [$table getName] {\1}}] ", "]
    if {[llength $faults] == 0} {
        pass [format "the tables (%s) stand abutted on the other side from x %.2f to %.2f, west of or over the FIFOs" \
            $names [um [lindex [span [lindex $tables 0]] 0]] [um [lindex [span [lindex $tables end]] 1]]]
    } else {
        fail "the tables ($names) are no abutted group opposite the FIFOs: [join $faults {; }]"
    }
} else {
    fail "the band holds [dict size $fifos] FIFOs and [llength $tables] tables, not two and three"
}

# Leave room between facing band macros' keep-outs wherever they share a column
set narrowest 1e30
set where {}
foreach north $band {
    if {[band_side $north] ne "north"} {
        continue
    }
    foreach south $band {
        if {[band_side $south] ne "south" || min([lindex [span $north] 1], [lindex [span $south] 1]) <=
            max([lindex [span $north] 0], [lindex [span $south] 0])} {
            continue
        }
        set room [expr {[um [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]] - 2 * $band_keep_out}]
        if {$room < $narrowest} {
            set narrowest $room
            set where "[$south getName] and [$north getName]"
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

# Find the channel that splits each window row
proc row_channel {row} {
    set spans {}
    foreach inst $row {
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box xMax]]
    }
    set spans [lsort -integer -index 0 $spans]
    set best {0 0}
    for {set i 1} {$i < [llength $spans]} {incr i} {
        set x0 [lindex $spans [expr {$i - 1}] 1]
        set x1 [lindex $spans $i 0]
        if {$x1 - $x0 > [lindex $best 1] - [lindex $best 0]} {
            set best [list $x0 $x1]
        }
    }
    return $best
}
set north_channel [row_channel $windows_north]
set south_channel [row_channel $windows_south]
foreach {side channel} [list north $north_channel south $south_channel] {
    set width [um [expr {[lindex $channel 1] - [lindex $channel 0]}]]
    set center [um [expr {([lindex $channel 0] + [lindex $channel 1]) / 2 - [$core xMin]}]]
    set text [format "the %s row's channel is %.1f um wide at %.0f%% of the width" $side $width [expr {100 * $center / [um [$core dx]]}]]
    if {$width >= $least_channel && abs($center / [um [$core dx]] - 0.5) < 0.05} {
        pass $text
    } else {
        fail $text
    }
}

# Band between the window rows' pin edges for the west and east pins
set band_y0 0
foreach inst $windows_south {
    set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax])}]
}
set band_y1 [$die yMax]
foreach inst $windows_north {
    set band_y1 [expr {min($band_y1, [[$inst getBBox] yMin])}]
}

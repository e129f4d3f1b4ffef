# Macro placement and keep-outs of the single window row

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set ::core_x0 $core_x0
set ::core_y0 $core_y0
set ::core_x1 $core_x1
set ::core_y1 $core_y1

proc snap {value} {
    return [expr {round($value / 0.01) * 0.01}]
}

# Find one SRAM by its wrapper's instance name and its master
proc find_sram {wrapper master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK" || ![string match $master_pattern [$master getName]]} {
            continue
        }
        if {[regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "Expected one SRAM in $wrapper of $master_pattern, found [llength $found]."
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place a macro by its lower-left corner and fix it
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [snap $x] [snap $y]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Placed %s (%s) at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] [snap $x] [snap $y] $orientation]
}

# Keep cells out of a rectangle, hard or soft
proc keep_out {x0 y0 x1 y1 {soft 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    if {$soft} {
        $blockage setSoft
    }
    return $blockage
}

# Keep-outs around a placed macro, deep along its pin edge and narrow along its sides and back
set ::window_keep_out 15.0
set ::band_keep_out 30.0
set ::side_keep_out 2.4
proc macro_keep_outs {inst pins_face pin_keep_out} {
    global side_keep_out core_x0 core_y0 core_x1 core_y1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set left [expr {max($core_x0, $x0 - $side_keep_out)}]
    set right [expr {min($core_x1, $x1 + $side_keep_out)}]
    if {$pins_face eq "south"} {
        keep_out $x0 [expr {$y0 - $pin_keep_out}] $x1 $y0
        set bottom $y0
        set top [expr {min($core_y1, $y1 + $side_keep_out)}]
    } else {
        keep_out $x0 $y1 $x1 [expr {$y1 + $pin_keep_out}]
        set bottom [expr {max($core_y0, $y0 - $side_keep_out)}]
        set top $y1
    }
    if {$left < $x0} {
        keep_out $left $bottom $x0 $top
    }
    if {$right > $x1} {
        keep_out $x1 $bottom $right $top
    }
    if {$pins_face eq "south" && $top > $y1} {
        keep_out $x0 $y1 $x1 $top
    }
    if {$pins_face eq "north" && $bottom < $y0} {
        keep_out $x0 $bottom $x1 $y0
    }
}

# Close the narrow gap between two macros that stand side by side
proc close_gap {left right} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    keep_out [expr {[$left_box xMax] / double($dbu)}] [expr {[$left_box yMin] / double($dbu)}] \
        [expr {[$right_box xMin] / double($dbu)}] [expr {[$left_box yMax] / double($dbu)}]
}

# Window row along the north edge at release 2.0's x, pins south: half A's banks west of the channel, half B's east
set window_master RM_IHPSG13_1P_1024x64*
set windows {}
foreach wrapper {u_sram_win_a0 u_sram_win_a1 u_sram_win_b0 u_sram_win_b1} {
    lappend windows [find_sram $wrapper $window_master]
}
lassign [macro_size [lindex $windows 0]] window_width window_height
set pair_gap 5.6
set window_x [list \
    $core_x0 \
    [expr {$core_x0 + $window_width + $pair_gap}] \
    [expr {$core_x1 - 2 * $window_width - $pair_gap}] \
    [expr {$core_x1 - $window_width}]]
set window_y [expr {$core_y1 - $window_height}]
foreach window $windows x $window_x {
    put_macro $window $x $window_y R0
    macro_keep_outs $window south $::window_keep_out
}
close_gap [lindex $windows 0] [lindex $windows 1]
close_gap [lindex $windows 2] [lindex $windows 3]

# Steer global placement out of the channel between the pairs, which carries the AHB pins and hclk
set channel_x0 [expr {[lindex $window_x 1] + $window_width}]
set channel_x1 [lindex $window_x 2]
keep_out [expr {$channel_x0 + $::side_keep_out}] $window_y [expr {$channel_x1 - $::side_keep_out}] $core_y1 1
puts [format "Window row channel at x %.2f to %.2f um" $channel_x0 $channel_x1]

# Keep the band's logic out of the strip from 20 to 45 um below the inner windows' keep-out. The window's
# pin-edge registers stand in the 20 um above it, and the horizontal nets between the halves, which fill the
# strip along a1 and b0, take the free rows; with band logic there the global route overflowed along both.
set strip_top [expr {$window_y - $::window_keep_out - 20.0}]
set strip_bottom [expr {$window_y - $::window_keep_out - 45.0}]
set strip_x0 [lindex $window_x 1]
set strip_x1 [expr {[lindex $window_x 2] + $window_width}]
keep_out $strip_x0 $strip_bottom $strip_x1 $strip_top 1
puts [format "Pin-edge strip kept clear at x %.2f to %.2f um, y %.2f to %.2f um" $strip_x0 $strip_x1 $strip_bottom $strip_top]

# Hold the AHB slave's registers below the channel, under the strip. Placed freely, the slave and its port
# buffers stood under the east end of a1, and the AHB data and address nets ran along a1's pin edge from the
# channel to them, a fifth of the tracks where the global route overflowed.
set ahb_width 240.0
set ahb_height 80.0
set ahb_top [expr {$window_y - $::window_keep_out - 80.0}]
set ahb_x0 [expr {($channel_x0 + $channel_x1 - $ahb_width) / 2.0}]
set ahb_region [odb::dbRegion_create $block ahb_slave]
$ahb_region setRegionType INCLUSIVE
odb::dbBox_create $ahb_region [expr {round($ahb_x0 * $dbu)}] [expr {round(($ahb_top - $ahb_height) * $dbu)}] \
    [expr {round(($ahb_x0 + $ahb_width) * $dbu)}] [expr {round($ahb_top * $dbu)}]
set ahb_group [odb::dbGroup_create $ahb_region ahb_slave]
foreach inst [$block getInsts] {
    if {[string match u_ahb.* [$inst getName]]} {
        $ahb_group addInst $inst
    }
}
set ahb_members [llength [$ahb_group getInsts]]
if {$ahb_members == 0} {
    utl::error FLW 903 "No register of u_ahb found for the AHB slave's region."
}
puts [format "AHB slave region at x %.2f to %.2f um, y %.2f to %.2f um, %d registers" \
    $ahb_x0 [expr {$ahb_x0 + $ahb_width}] [expr {$ahb_top - $ahb_height}] $ahb_top $ahb_members]

# FIFOs side by side along the south edge at the east end, pins north, the high half nearest the bitstream pins
set fifo_master RM_IHPSG13_2P_512x32*
set fifo_hi [find_sram u_sram_fifo_hi $fifo_master]
set fifo_lo [find_sram u_sram_fifo_lo $fifo_master]
lassign [macro_size $fifo_hi] fifo_width fifo_height
set fifo_hi_x [expr {$core_x1 - $fifo_width}]
set fifo_lo_x [expr {$fifo_hi_x - $pair_gap - $fifo_width}]
put_macro $fifo_hi $fifo_hi_x $core_y0 MX
macro_keep_outs $fifo_hi north $::band_keep_out
put_macro $fifo_lo $fifo_lo_x $core_y0 MX
macro_keep_outs $fifo_lo north $::band_keep_out
close_gap $fifo_lo $fifo_hi

# Quantizer table and both code tables in one abutted group
set table_master RM_IHPSG13_1P_256x32*
set tables {}
foreach wrapper {u_sram_qt u_sram_ct0 u_sram_ct1} {
    lappend tables [find_sram $wrapper $table_master]
}
lassign [macro_size [lindex $tables 0]] table_width table_height
set group_width [expr {3 * $table_width + 2 * $pair_gap}]
switch $::env(TABLE_PLACE) {
    west {
        # Along the south edge, pins north, ending at the channel's west side
        set table_x [expr {$channel_x0 - $group_width}]
        foreach table $tables {
            put_macro $table $table_x $core_y0 MX
            macro_keep_outs $table north $::band_keep_out
            set table_x [expr {$table_x + $table_width + $pair_gap}]
        }
        set opening_x0 $channel_x0
    }
    east {
        # In the band over the FIFOs, pins south toward theirs, 80 um below the window row's pin edge and 100 um
        # east of the channel, as in release 2.0
        set window_clearance 80.0
        set table_x [expr {$channel_x1 + 100.0}]
        set table_y [expr {$window_y - $window_clearance - $table_height}]
        foreach table $tables {
            put_macro $table $table_x $table_y R0
            macro_keep_outs $table south $::band_keep_out
            set table_x [expr {$table_x + $table_width + $pair_gap}]
        }

        # Steer global placement out of the back half of the strip between the tables and the window row. Logic
        # with no pin there fills it otherwise, and every net out of it runs along the strip to its ends.
        foreach table $tables {
            set box [$table getBBox]
            set y [expr {[$box yMax] / double($dbu)}]
            keep_out [expr {[$box xMin] / double($dbu)}] $y [expr {[$box xMax] / double($dbu)}] [expr {$y + 35.0}] 1
        }
        set opening_x0 $core_x0
    }
    default {
        utl::error FLW 902 "TABLE_PLACE is west or east, not $::env(TABLE_PLACE)."
    }
}
close_gap [lindex $tables 0] [lindex $tables 1]
close_gap [lindex $tables 1] [lindex $tables 2]
puts [format "South edge open at x %.2f to %.2f um for the clock, reset, scan and BIST pins" $opening_x0 $fifo_lo_x]

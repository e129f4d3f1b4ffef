# Macro placement and keep-outs

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set ::core_x0 [expr {[$core xMin] / double($dbu)}]
set ::core_y0 [expr {[$core yMin] / double($dbu)}]
set ::core_x1 [expr {[$core xMax] / double($dbu)}]
set ::core_y1 [expr {[$core yMax] / double($dbu)}]
set core_x0 $::core_x0
set core_y0 $::core_y0
set core_x1 $::core_x1
set core_y1 $::core_y1

proc snap {value} {
    return [expr {round($value / 0.01) * 0.01}]
}

# Find one SRAM by its wrapper's instance name and its master
proc find_sram {wrapper master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK"} {
            continue
        }
        if {![string match $master_pattern [$master getName]]} {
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

# Keep-outs around a placed macro, deep along its pin edge. The window SRAMs keep 15 um, since their Metal5
# crowding lies beyond the keep-out and not in it. The band macros keep 30 um, because their corners are where
# the global route overflows.
set ::window_keep_out 15.0
set ::band_keep_out 30.0
set ::side_keep_out 2.4
set side_keep_out $::side_keep_out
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

# Window rows: half A along the north edge, half B along the south edge, pins toward the band
set window_master RM_IHPSG13_1P_512x64*
lassign [macro_size [find_sram u_sram_win_a0 $window_master]] window_width window_height
set pair_gap 5.6
set channel [expr {$core_x1 - $core_x0 - 4 * $window_width - 2 * $pair_gap}]
puts "Window row channel is [format %.2f $channel] um wide"
set window_x [list \
    $core_x0 \
    [expr {$core_x0 + $window_width + $pair_gap}] \
    [expr {$core_x1 - 2 * $window_width - $pair_gap}] \
    [expr {$core_x1 - $window_width}]]

for {set i 0} {$i < 4} {incr i} {
    set north [find_sram u_sram_win_a$i $window_master]
    put_macro $north [lindex $window_x $i] [expr {$core_y1 - $window_height}] R0
    macro_keep_outs $north south $window_keep_out
    set south [find_sram u_sram_win_b$i $window_master]
    put_macro $south [lindex $window_x $i] $core_y0 MX
    macro_keep_outs $south north $window_keep_out
}

# Close the narrow gap inside each pair
foreach y [list $core_y0 [expr {$core_y1 - $window_height}]] {
    foreach i {0 2} {
        set x0 [expr {[lindex $window_x $i] + $window_width}]
        keep_out $x0 $y [lindex $window_x [expr {$i + 1}]] [expr {$y + $window_height}]
    }
}

# Steer global placement away from the two channels between the pairs
set channel_x0 [expr {[lindex $window_x 1] + $window_width + $side_keep_out}]
set channel_x1 [expr {[lindex $window_x 2] - $side_keep_out}]
keep_out $channel_x0 [expr {$core_y1 - $window_height}] $channel_x1 $core_y1 1
keep_out $channel_x0 $core_y0 $channel_x1 [expr {$core_y0 + $window_height}] 1

# Band macros: pins face the band's center line, and each stands 80 um from its window row's pin edge. Metal2
# and Metal4 can't cross a macro, so logic left between a band macro and its window row reaches the rest of
# the band only through the gaps between macros, and those gaps overflowed in global routing. Standing close
# to the rows, the band macros keep the logic in the band's middle.
set window_clearance 80.0
set band_gap 100.0
set north_edge [expr {$core_y1 - $window_height - $window_clearance}]
set south_edge [expr {$core_y0 + $window_height + $window_clearance}]
set table_master RM_IHPSG13_1P_256x32*
set fifo_master RM_IHPSG13_2P_512x32*

# Close the narrow gap between two macros that stand side by side
proc close_gap {left right} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    keep_out [expr {[$left_box xMax] / double($dbu)}] [expr {[$left_box yMin] / double($dbu)}] \
        [expr {[$right_box xMin] / double($dbu)}] [expr {[$left_box yMax] / double($dbu)}]
}

# Put the FIFOs side by side along the south side at the east end, the high half nearest the bitstream pins.
# Neither stands above the other, so a column of the band holds at most one FIFO and one table. The gap
# between them lets the pin-edge logic of the south window row reach the band.
lassign [macro_size [find_sram u_sram_fifo_hi $fifo_master]] fifo_width fifo_height
set fifo_hi_x [expr {$core_x1 - $band_gap - $fifo_width}]
set fifo_lo_x [expr {$fifo_hi_x - $band_gap - $fifo_width}]
set fifo_hi [find_sram u_sram_fifo_hi $fifo_master]
put_macro $fifo_hi $fifo_hi_x $south_edge MX
macro_keep_outs $fifo_hi north $band_keep_out
set fifo_lo [find_sram u_sram_fifo_lo $fifo_master]
put_macro $fifo_lo $fifo_lo_x $south_edge MX
macro_keep_outs $fifo_lo north $band_keep_out

# Put the quantizer table and both code tables in one group along the north side, over the FIFOs and a gap
# east of the channel. Under the channel the group would send the AHB and the north row's pin-edge traffic
# along the strip behind it, where the global route overflowed most.
lassign [macro_size [find_sram u_sram_qt $table_master]] table_width table_height
set table_y [expr {$north_edge - $table_height}]
set table_x [expr {[lindex $window_x 2] + $band_gap}]
set tables {}
foreach wrapper {u_sram_qt u_sram_ct0 u_sram_ct1} {
    set table [find_sram $wrapper $table_master]
    put_macro $table $table_x $table_y R0
    macro_keep_outs $table south $band_keep_out
    lappend tables $table
    set table_x [expr {$table_x + $table_width + $pair_gap}]
}
close_gap [lindex $tables 0] [lindex $tables 1]
close_gap [lindex $tables 1] [lindex $tables 2]

# Steer global placement out of the back half of the strip behind each band macro. Logic that has no pin
# there (the AHB slave and register bank beside the north channel, for one) otherwise fills the strip, and
# every net out of it runs along the strip to its ends; the global route overflowed by thousands of tracks
# there. The half along the window row's pin edge stays open for the window's pin-edge registers.
set back_depth 35.0
foreach inst [concat $tables [list $fifo_lo $fifo_hi]] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set y [expr {[$box yMax] / double($dbu)}]
        keep_out $x0 $y $x1 [expr {$y + $back_depth}] 1
    } else {
        set y [expr {[$box yMin] / double($dbu)}]
        keep_out $x0 [expr {$y - $back_depth}] $x1 $y 1
    }
}

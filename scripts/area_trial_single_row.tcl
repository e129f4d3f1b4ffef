# Macros of the single-row window plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set window_keep_out $::env(WINDOW_KEEP_OUT)
set band_keep_out $::env(BAND_KEEP_OUT)
set side_keep_out 2.4
set pair_gap 5.6

proc snap {value} {
    return [expr {round($value / 0.01) * 0.01}]
}

proc keep_out {x0 y0 x1 y1 {soft 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    if {$soft} {
        $blockage setSoft
    }
}

# Place a macro by its lower-left corner, fix it and keep cells off its pin edge and sides
proc put_macro {name x y orientation depth} {
    global core_x0 core_x1 side_keep_out
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 962 "No macro $name."
    }
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    place_macro -macro_name $name -location [list [snap $x] [snap $y]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x0 [snap $x]
    set y0 [snap $y]
    set x1 [expr {$x0 + $width}]
    set y1 [expr {$y0 + $height}]
    if {$orientation eq "R0"} {
        keep_out $x0 [expr {$y0 - $depth}] $x1 $y0
    } else {
        keep_out $x0 $y1 $x1 [expr {$y1 + $depth}]
    }
    if {$x0 > $core_x0} {
        keep_out [expr {max($core_x0, $x0 - $side_keep_out)}] $y0 $x0 $y1
    }
    if {$x1 < $core_x1} {
        keep_out $x1 $y0 [expr {min($core_x1, $x1 + $side_keep_out)}] $y1
    }
    puts [format "Placed %s (%s) at %.2f %.2f %s, %.0f um kept out along its pins" $name [$master getName] $x0 $y0 \
        $orientation $depth]
    return [list $width $height]
}

proc master_size {pattern} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $pattern]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Window row along the north edge: four 1024-word SRAMs at today's x, in two pairs split by the channel
lassign [master_size RM_IHPSG13_1P_1024x64_c2_bm_bist] window_width window_height
set window_x [list $core_x0 [expr {$core_x0 + $window_width + $pair_gap}] \
    [expr {$core_x1 - 2 * $window_width - $pair_gap}] [expr {$core_x1 - $window_width}]]
set window_y [expr {$core_y1 - $window_height}]
for {set i 0} {$i < 4} {incr i} {
    put_macro u_sram_win_a$i.u_macro [lindex $window_x $i] $window_y R0 $window_keep_out
}
foreach i {0 2} {
    keep_out [expr {[lindex $window_x $i] + $window_width}] $window_y [lindex $window_x [expr {$i + 1}]] $core_y1
}
set channel_x0 [expr {[lindex $window_x 1] + $window_width}]
set channel_x1 [lindex $window_x 2]
keep_out [expr {$channel_x0 + $side_keep_out}] $window_y [expr {$channel_x1 - $side_keep_out}] $core_y1 1

# Band macros along the south edge, pins to the north: the three tables abut the channel from the west, the two
# FIFOs stand at the east end. Each group is closed like a window pair, so no pocket opens toward the edge.
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] table_width table_height
lassign [master_size RM_IHPSG13_2P_512x32_c2_bm_bist] fifo_width fifo_height
set x [expr {$channel_x0 - 3 * $table_width - 2 * $pair_gap}]
foreach name {u_sram_qt u_sram_ct0 u_sram_ct1} {
    put_macro $name.u_macro $x $core_y0 MX $band_keep_out
    if {$name ne "u_sram_ct1"} {
        keep_out [expr {$x + $table_width}] $core_y0 [expr {$x + $table_width + $pair_gap}] [expr {$core_y0 + $table_height}]
    }
    set x [expr {$x + $table_width + $pair_gap}]
}
set x [expr {$core_x1 - 2 * $fifo_width - $pair_gap}]
put_macro u_sram_fifo_hi.u_macro $x $core_y0 MX $band_keep_out
keep_out [expr {$x + $fifo_width}] $core_y0 [expr {$x + $fifo_width + $pair_gap}] [expr {$core_y0 + $fifo_height}]
put_macro u_sram_fifo_lo.u_macro [expr {$core_x1 - $fifo_width}] $core_y0 MX $band_keep_out
puts [format "Channel of the window row at x %.2f to %.2f um, south opening at x %.2f to %.2f um" \
    $channel_x0 $channel_x1 $channel_x0 $x]

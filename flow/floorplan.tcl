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

# Keep-outs around a placed macro, deep along its pin edge
set ::pin_keep_out 30.0
set ::side_keep_out 2.4
set side_keep_out $::side_keep_out
proc macro_keep_outs {inst pins_face} {
    global pin_keep_out side_keep_out core_x0 core_y0 core_x1 core_y1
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
    macro_keep_outs $north south
    set south [find_sram u_sram_win_b$i $window_master]
    put_macro $south [lindex $window_x $i] $core_y0 MX
    macro_keep_outs $south north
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
# to the rows, the band macros keep the logic in the band's middle, where the gaps are 100 um wide channels.
set window_clearance 80.0
set band_gap 100.0
set north_edge [expr {$core_y1 - $window_height - $window_clearance}]
set south_edge [expr {$core_y0 + $window_height + $window_clearance}]
set table_master RM_IHPSG13_1P_256x32*
set fifo_master RM_IHPSG13_2P_512x32*

lassign [macro_size [find_sram u_sram_fifo_hi $fifo_master]] fifo_width fifo_height
set fifo_x [expr {$core_x1 - $band_gap - $fifo_width}]
set fifo_hi [find_sram u_sram_fifo_hi $fifo_master]
put_macro $fifo_hi $fifo_x [expr {$north_edge - $fifo_height}] R0
macro_keep_outs $fifo_hi south
set fifo_lo [find_sram u_sram_fifo_lo $fifo_master]
put_macro $fifo_lo $fifo_x $south_edge MX
macro_keep_outs $fifo_lo north

lassign [macro_size [find_sram u_sram_ct0 $table_master]] table_width table_height
set code_x [expr {$fifo_x - $band_gap - $table_width}]
set code_north [find_sram u_sram_ct0 $table_master]
put_macro $code_north $code_x [expr {$north_edge - $table_height}] R0
macro_keep_outs $code_north south
set code_south [find_sram u_sram_ct1 $table_master]
put_macro $code_south $code_x $south_edge MX
macro_keep_outs $code_south north

set quant_x [expr {$code_x - $band_gap - $table_width}]
set quant [find_sram u_sram_qt $table_master]
put_macro $quant $quant_x [expr {$north_edge - $table_height}] R0
macro_keep_outs $quant south

# Pins of the single window row by interface edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the window row, the channel that splits it, and the tops of the macros along the south edge
set windows {}
set south_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[string match RM_IHPSG13_1P_1024x64* [[$inst getMaster] getName]]} {
        lappend windows [list [$box xMin] [$box xMax] [$box yMin]]
    } elseif {[$box yMin] == [$core yMin]} {
        set south_top [expr {max($south_top, [$box yMax])}]
    }
}
if {[llength $windows] != 4} {
    utl::error FLW 935 "Expected four window SRAMs, found [llength $windows]."
}
set windows [lsort -integer -index 0 $windows]
set channel_x0 0
set channel_x1 0
for {set i 1} {$i < [llength $windows]} {incr i} {
    set left_end [lindex $windows [expr {$i - 1}] 1]
    set right_start [lindex $windows $i 0]
    if {$right_start - $left_end > $channel_x1 - $channel_x0} {
        set channel_x0 $left_end
        set channel_x1 $right_start
    }
}
set window_edge [lindex [lsort -integer -index 2 $windows] 0 2]

# Keep the pins a few microns inside the channel and the band above the south macros
set margin [expr {round(5 * $dbu)}]
set channel [format "%.2f-%.2f" [expr {($channel_x0 + $margin) / double($dbu)}] [expr {($channel_x1 - $margin) / double($dbu)}]]
set low [expr {($south_top + $margin) / double($dbu)}]
set high [expr {($window_edge - $margin) / double($dbu)}]
set band [format "%.2f-%.2f" $low $high]
puts "Channel pins at x $channel um, band pins at y $band um"

# Sort the ports by interface
set edges [dict create \
    left {pix_*} \
    right {bs_*} \
    top {ahb_* hclk hresetn} \
    bottom {clk rst_n scan_* test_mode bist_*}]
set regions [dict create left left:$band right right:$band top top:$channel bottom bottom:$channel]
set assigned [dict create]
dict for {edge patterns} $edges {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[dict exists $assigned $name]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                dict set assigned $name $edge
                break
            }
        }
    }
    puts "[llength $names] pins on the $edge edge"
    set_io_pin_constraint -pin_names $names -region [dict get $regions $edge]
}

# Refuse a port that no interface claims
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $assigned $name] && [$bterm getSigType] ni {POWER GROUND}} {
        utl::error FLW 930 "Port $name belongs to no interface edge."
    }
}

# Place every signal pin in release 1.4's order. North and south pins keep their x, north ones on the die's top
# edge. West and east pins take the same share of the band above the south macros that they had of release
# 1.4's band between its window rows, on the Metal3 tracks and at least two tracks apart.
set release_die_top 1164.24
set release_margin 11.34
set release_window_height 191.34
set release_low [expr {$release_margin + $release_window_height + $margin / double($dbu)}]
set release_high [expr {$release_die_top - $release_margin - $release_window_height - $margin / double($dbu)}]
set scale [expr {($high - $low) / ($release_high - $release_low)}]
set pitch 0.42
set spacing [expr {2 * $pitch}]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

# Read release 1.4's positions
set positions [file join [file dirname [file dirname [info script]]] pins_release_1.4.tcl]
set file [open $positions]
set sides [dict create]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} \
            $line -> name layer x y width height]} {
        utl::error FLW 931 "Unreadable line in $positions: $line"
    }
    if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 932 "Release 1.4's pin $name is no port of the design."
    }
    if {$y > $release_die_top - 1.0} {
        set side north
    } elseif {$y < 1.0} {
        set side south
    } else {
        set side [expr {$x < 1.0 ? "west" : "east"}]
    }
    dict lappend sides $side [list $name $layer $x $y $width $height]
}
close $file

# Refuse a signal port that release 1.4 did not place
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set listed 0
    dict for {side pins} $sides {
        if {[lsearch -exact -index 0 $pins $name] >= 0} {
            set listed 1
        }
    }
    if {!$listed} {
        utl::error FLW 933 "Port $name has no position in release 1.4."
    }
}

# Space each edge's pins upward from the band's foot, then downward from its head where they ran past it
proc spread {places low high pitch spacing} {
    set steps [expr {round($spacing / $pitch)}]
    set tracks {}
    set previous -1000000
    foreach y $places {
        set track [expr {max(round($y / $pitch), round(ceil($low / $pitch - 1e-6)), $previous + $steps)}]
        lappend tracks $track
        set previous $track
    }
    set next [expr {round(floor($high / $pitch + 1e-6)) + $steps}]
    for {set i [expr {[llength $tracks] - 1}]} {$i >= 0} {incr i -1} {
        set next [expr {min([lindex $tracks $i], $next - $steps)}]
        lset tracks $i $next
    }
    if {[lindex $tracks 0] * $pitch < $low - 1e-6} {
        utl::error FLW 934 "[llength $places] pins do not fit between y $low and $high um."
    }
    return [lmap track $tracks {expr {$track * $pitch}}]
}

dict for {side pins} $sides {
    set pins [lsort -real -index 3 $pins]
    if {$side in {west east}} {
        set places [spread [lmap pin $pins {expr {$low + ([lindex $pin 3] - $release_low) * $scale}}] $low $high $pitch $spacing]
    }
    foreach pin $pins {
        lassign $pin name layer x y width height
        switch $side {
            north {set y [expr {$die_top - $height / 2}]}
            west - east {set y [lindex $places [lsearch -exact -index 0 $pins $name]]}
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    }
    puts "Placed [llength $pins] $side pins in release 1.4's order"
}

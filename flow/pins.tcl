# Pins by interface edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the window rows and the channel that splits each of them
set north_row {}
set south_row {}
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
        lappend north_row [list [$box xMin] [$box xMax] [$box yMin]]
    } else {
        lappend south_row [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
set north_row [lsort -integer -index 0 $north_row]
set channel_x0 0
set channel_x1 0
for {set i 1} {$i < [llength $north_row]} {incr i} {
    set left_end [lindex $north_row [expr {$i - 1}] 1]
    set right_start [lindex $north_row $i 0]
    if {$right_start - $left_end > $channel_x1 - $channel_x0} {
        set channel_x0 $left_end
        set channel_x1 $right_start
    }
}

# Keep the pins a few microns inside the channel and the band
set margin [expr {round(5 * $dbu)}]
set channel [format "%.2f-%.2f" [expr {($channel_x0 + $margin) / double($dbu)}] [expr {($channel_x1 - $margin) / double($dbu)}]]
set band_y0 [lindex [lsort -integer -decreasing -index 2 $south_row] 0 2]
set band_y1 [lindex [lsort -integer -index 2 $north_row] 0 2]
set band [format "%.2f-%.2f" [expr {($band_y0 + $margin) / double($dbu)}] [expr {($band_y1 - $margin) / double($dbu)}]]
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

# Place every signal pin in release 1.4's order, so that a chip routes to either grade as it did to release 1.4.
# North pins move with the die's top edge and south pins stay. West and east pins keep their share of the band
# between the window rows' pin edges, on the Metal3 tracks and at least two tracks apart.
set release_die_top 1164.24
set pitch 0.42
set spacing [expr {2 * $pitch}]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set low [expr {($band_y0 + $margin) / double($dbu)}]
set high [expr {($band_y1 - $margin) / double($dbu)}]
set release_high [expr {$high + $release_die_top - $die_top}]
set scale [expr {($high - $low) / ($release_high - $low)}]

# Read release 1.4's positions
set positions [file join [file dirname [info script]] pins_release_1.4.tcl]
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
        set places [spread [lmap pin $pins {expr {$low + ([lindex $pin 3] - $low) * $scale}}] $low $high $pitch $spacing]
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

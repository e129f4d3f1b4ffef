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

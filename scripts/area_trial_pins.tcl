# Pins of the single-row window plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the channel of the window row and the band between the window row and the macros along the south edge
set windows {}
set band_y0 [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[string match RM_IHPSG13_1P_1024x64* [[$inst getMaster] getName]]} {
        lappend windows [list [$box xMin] [$box xMax] [$box yMin]]
    } else {
        set band_y0 [expr {max($band_y0, [$box yMax])}]
    }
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
set band_y1 [lindex [lsort -integer -index 2 $windows] 0 2]

# Keep the pins a few microns inside the channel and the band
set margin [expr {round(5 * $dbu)}]
set channel [format "%.2f-%.2f" [expr {($channel_x0 + $margin) / double($dbu)}] [expr {($channel_x1 - $margin) / double($dbu)}]]
set band [format "%.2f-%.2f" [expr {($band_y0 + $margin) / double($dbu)}] [expr {($band_y1 - $margin) / double($dbu)}]]
puts "Channel pins at x $channel um, band pins at y $band um"

# Sort the ports by interface, as the flow does
set edges [dict create left {pix_*} right {bs_*} top {ahb_* hclk hresetn} bottom {clk rst_n scan_* test_mode bist_*}]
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
foreach bterm [$block getBTerms] {
    if {![dict exists $assigned [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
        utl::error FLW 963 "Port [$bterm getName] belongs to no interface edge."
    }
}

# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# One group: role, master, and the input pins with the tie level that holds each
set spare_group {
    flop   sg13g2_sdfrbpq_1 {CLK lo D lo SCE lo SCD lo RESET_B hi}
    mux    sg13g2_mux2_1    {A0 lo A1 lo S lo}
    buf0   sg13g2_buf_4     {A lo}
    buf1   sg13g2_buf_4     {A lo}
    xor    sg13g2_xor2_1    {A lo B lo}
    aoi    sg13g2_a21oi_1   {A1 lo A2 lo B1 lo}
    oai    sg13g2_o21ai_1   {A1 lo A2 lo B1 lo}
    nand0  sg13g2_nand2_1   {A lo B lo}
    nand1  sg13g2_nand2_1   {A lo B lo}
    nor0   sg13g2_nor2_1    {A lo B lo}
    nor1   sg13g2_nor2_1    {A lo B lo}
    tielo  sg13g2_tielo     {}
    tiehi  sg13g2_tiehi     {}
    inv0   sg13g2_inv_1     {A lo}
    inv1   sg13g2_inv_1     {A lo}
    diode0 sg13g2_antennanp {A lo}
    diode1 sg13g2_antennanp {A lo}
}
set tie_pins {lo {tielo L_LO} hi {tiehi L_HI}}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc um {value} {
    return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Find the band between the window rows from the macros at the core's south and north edges
set core [$block getCoreArea]
set band_low [$core yMin]
set band_high [$core yMax]
set edge_depth [expr {[$core dy] / 20}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    lappend macros $box
    if {[$box yMin] < [$core yMin] + $edge_depth} {
        set band_low [expr {max($band_low, [$box yMax])}]
    }
    if {[$box yMax] > [$core yMax] - $edge_depth} {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
}
puts "Band between the window rows: y [um $band_low] to [um $band_high] um"

# Centre each region on the median place of its units' named cells
set leave_out $::env(SPARE_LEAVE_OUT)
set centres [dict create]
foreach region $::env(SPARE_REGIONS) {
    lassign [split $region =] name units
    set pattern "^([join [split $units ,] |])\\."
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[regexp $pattern $inst_name] && ($leave_out eq "" || ![string match *${leave_out}* $inst_name])} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        utl::error FLW 980 "No placed cell of units $units for spare region $name."
    }
    dict set centres $name [list [median $xs] [median $ys]]
    puts "Spare region $name: [llength $xs] cells of $units, centre [um [median $xs]] [um [median $ys]] um"
}

# Set group targets: a square grid at each region, then a coarse grid over the rest of the band
set pitch [expr {round($::env(SPARE_REGION_PITCH) * $dbu)}]
set side $::env(SPARE_REGION_GRID)
set margin [expr {10 * $dbu}]
set targets {}
dict for {name centre} $centres {
    lassign $centre centre_x centre_y
    for {set row 0} {$row < $side} {incr row} {
        for {set column 0} {$column < $side} {incr column} {
            set x [expr {$centre_x + ($column - ($side - 1) / 2.0) * $pitch}]
            set y [expr {$centre_y + ($row - ($side - 1) / 2.0) * $pitch}]
            set y [expr {min(max($y, $band_low + $margin), $band_high - $margin)}]
            lappend targets [list $name $x $y]
        }
    }
}
lassign $::env(SPARE_BAND_CLEARANCE) clear_x clear_y
set columns $::env(SPARE_BAND_COLUMNS)
foreach fraction {0.25 0.75} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + [$core dx] * (2 * $column + 1) / (2.0 * $columns)}]
        set y [expr {$band_low + $fraction * ($band_high - $band_low)}]
        set near 0
        dict for {name centre} $centres {
            lassign $centre centre_x centre_y
            if {abs($x - $centre_x) < $clear_x * $dbu && abs($y - $centre_y) < $clear_y * $dbu} {
                set near 1
            }
        }
        if {!$near} {
            lappend targets [list band $x $y]
        }
    }
}

# Move a target that falls on a macro or a keep-out to the nearest edge, until it is clear of them all
set obstacles $macros
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend obstacles [$blockage getBBox]
    }
}
proc clear_of {x y obstacles margin} {
    for {set pass 0} {$pass < 4} {incr pass} {
        lassign [clear_once $x $y $obstacles $margin] x y moved
        if {!$moved} {
            break
        }
    }
    return [list $x $y]
}
proc clear_once {x y obstacles margin} {
    set moved 0
    foreach box $obstacles {
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            set moves [list \
                [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
                [list [expr {[$box xMax] + $margin - $x}] [expr {[$box xMax] + $margin}] $y] \
                [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
                [list [expr {[$box yMax] + $margin - $y}] $x [expr {[$box yMax] + $margin}]]]
            lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
            set moved 1
        }
    }
    return [list $x $y $moved]
}

# Start a group's cells in a block of rows around its anchor and legalize them alone, each with free sites on
# either side; give back the group's span
proc place_group {insts x y site_width row_height block_width} {
    set offset_x 0
    set offset_row 0
    foreach inst $insts {
        if {$offset_x > $block_width} {
            set offset_x 0
            incr offset_row
        }
        set row_shift [expr {($offset_row % 2 ? 1 : -1) * (($offset_row + 1) / 2)}]
        $inst setLocation [expr {round($x - $block_width / 2 + $offset_x)}] [expr {round($y + $row_shift * $row_height)}]
        $inst setPlacementStatus PLACED
        set offset_x [expr {$offset_x + [[$inst getMaster] getWidth] + $site_width}]
    }
    set cells [get_cells [lmap inst $insts {$inst getName}]]
    set_placement_padding -instances $cells -left $::env(SPARE_PADDING) -right $::env(SPARE_PADDING)
    detailed_placement -max_displacement $::env(SPARE_MOST_DISPLACEMENT)
    set_placement_padding -instances $cells -left 0 -right 0
    set x0 [set y0 1e12]
    set x1 [set y1 -1e12]
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [expr {max($x1 - $x0, $y1 - $y0)}]
}

# Hold every other cell in place while the groups are legalized
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst
        $inst setPlacementStatus FIRM
    }
}

# Create each group with its own tie cells and tie nets, and place it at the first anchor round its target where
# the group stays within its span
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set block_width [expr {$::env(SPARE_BLOCK_WIDTH) * $dbu}]
set most_span [expr {$::env(SPARE_MOST_SPAN) * $dbu}]
set step [expr {$::env(SPARE_ANCHOR_STEP) * $dbu}]
set anchors {{0 0}}
foreach ring {1 2} {
    foreach {dx dy} {1 0 -1 0 0 1 0 -1 1 1 -1 1 1 -1 -1 -1} {
        lappend anchors [list [expr {$ring * $dx * $step}] [expr {$ring * $dy * $step}]]
    }
}
set spares {}
set index 0
set retried 0
foreach target $targets {
    lassign $target region x y
    set group [format g%02d $index]
    set nets [dict create]
    foreach {level tie} $tie_pins {
        dict set nets $level [odb::dbNet_create $block spare_${group}_$level]
    }
    set insts {}
    foreach {role master_name inputs} $spare_group {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$role]
        foreach {pin level} $inputs {
            [$inst findITerm $pin] connect [dict get $nets $level]
        }
        foreach {level tie} $tie_pins {
            lassign $tie tie_role tie_pin
            if {$role eq $tie_role} {
                [$inst findITerm $tie_pin] connect [dict get $nets $level]
            }
        }
        lappend insts $inst
        lappend spares [list $inst $group $region]
    }
    set span ""
    foreach anchor $anchors {
        lassign $anchor dx dy
        lassign [clear_of [expr {$x + $dx}] [expr {$y + $dy}] $obstacles $margin] anchor_x anchor_y
        set span [place_group $insts $anchor_x $anchor_y $site_width $row_height $block_width]
        if {$span <= $most_span} {
            break
        }
        incr retried
    }
    if {$span > $most_span} {
        utl::error FLW 981 "Spare group $group spans [um $span] um at every anchor round [um $x] [um $y] um, more than $::env(SPARE_MOST_SPAN) um."
    }
    foreach inst $insts {
        $inst setPlacementStatus FIRM
    }
    incr index
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
puts "Spare groups placed, $retried anchors tried again"

# Join each group's outputs in a net of its own until detailed routing ends, so that the router leaves a way open to
# every output; the route stage takes the nets out again
foreach group [lsort -unique [lmap spare $spares {lindex $spare 1}]] {
    set reach [odb::dbNet_create $block spare_${group}_reach]
    foreach spare $spares {
        lassign $spare inst spare_group
        if {$spare_group ne $group || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $reach
            }
        }
    }
    $reach setDoNotTouch 1
}

# Fix the spares and keep them and their nets from every later repair
foreach spare $spares {
    set inst [lindex $spare 0]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
global_connect

# Measure the groups
set spans [dict create]
set boxes [dict create]
set area 0
foreach spare $spares {
    lassign $spare inst group region
    set box [$inst getBBox]
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] x0 y0 x1 y1
        dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set widest 0
dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1
    set span [expr {max($x1 - $x0, $y1 - $y0)}]
    set widest [expr {max($widest, $span)}]
}

# Every cell in a legal place, spares included
set faults [check_placement -verbose]
if {$faults > 0} {
    utl::error FLW 982 "$faults cells are placed illegally after the spares."
}

# Write the map of the spares and their groups for the hand-off
set def_orients {R0 N R180 S MY FN MX FS R90 W R270 E MXR90 FW MYR90 FE}
set map [open [file join $::env(RESULTS_DIR) spares.txt] w]
puts $map "# instance master x_um y_um orient group"
foreach spare $spares {
    lassign $spare inst group region
    lassign [$inst getLocation] x y
    puts $map "[$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [dict get $def_orients [$inst getOrient]] $group"
}
close $map
set list [open [file join $::env(RESULTS_DIR) spare_groups.txt] w]
puts $list "# group region target_x target_y x0 y0 x1 y1 (um)"
set index 0
foreach target $targets {
    lassign $target region x y
    set group [format g%02d $index]
    lassign [dict get $boxes $group] x0 y0 x1 y1
    puts $list [format "%s %s %.1f %.1f %s %s %s %s" $group $region [um $x] [um $y] [um $x0] [um $y0] [um $x1] [um $y1]]
    incr index
}
close $list

# Report the spares against the core less its macros and keep-outs
set free [expr {[$core dx] * double([$core dy])}]
foreach box $macros {
    set free [expr {$free - [$box dx] * double([$box dy])}]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set free [expr {$free - [$box dx] * double([$box dy])}]
    }
}
set counts {}
foreach name [concat [dict keys $centres] band] {
    lappend counts "$name [llength [lsearch -all -index 0 $targets $name]]"
}
puts [format "Spare groups: %d (%s), %d cells, %.0f um2, widest group %s um, %.2f points of utilization" \
    [llength $targets] [join $counts {, }] [llength $spares] [expr {$area / $dbu / $dbu}] [um $widest] \
    [expr {100 * $area / $free}]]

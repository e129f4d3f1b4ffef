# Floorplan and scan check

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]

# Utilization of the plan: cells over the core less the macros and their keep-outs
set utilization_limits [dict create placed {0.50 0.55} routed {0.55 0.57}]
set chain_count 8

# Spare groups of the plan and their share of the utilization
set spare_share_most 0.005
set spare_mix [lsort {sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1
    sg13g2_buf_4 sg13g2_buf_4 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_antennanp sg13g2_antennanp
    sg13g2_tiehi sg13g2_tielo}]

set failures 0
proc pass {text} {
    puts "PASS  $text"
}
proc fail {text} {
    global failures
    incr failures
    puts "FAIL  $text"
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Take the core as the rows and the macros together, since a DEF gives the core by its rows alone
set boxes {}
foreach row [$block getRows] {
    lappend boxes [$row getBBox]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend boxes [$inst getBBox]
    }
}
set core [odb::Rect]
$core init [::tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [::tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [::tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [::tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
puts "Checking [$block getName] from $::env(DEF) as a $stage design"

# Read the spare map: instance, master, x and y in um, orientation, group
# The place is the DEF's placement point. An orientation may be written as in DEF (N, FS) or as OpenDB gives it (R0, MX).
set spare_map [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : ""}]
set with_map [expr {$spare_map ne ""}]
set spare_entries [dict create]
set map_faults {}
set def_orients [dict create N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90]
if {$with_map} {
    puts "Reading the spare map $spare_map"
    if {[catch {open $spare_map} file]} {
        lappend map_faults "cannot open $spare_map"
    } else {
        set number 0
        while {[gets $file line] >= 0} {
            incr number
            set fields [regexp -all -inline {\S+} $line]
            if {[llength $fields] == 0 || [string match "#*" [lindex $fields 0]]} {
                continue
            }
            lassign $fields name master x y orient group
            if {[dict exists $def_orients $orient]} {
                set orient [dict get $def_orients $orient]
            }
            if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y] ||
                $orient ni [dict values $def_orients] ||
                ![regexp {^spare_g0*(\d+)_[A-Za-z0-9]+$} $name -> name_group] || ![regexp {^g?0*(\d+)$} $group -> group] ||
                $name_group ne $group} {
                lappend map_faults "line $number is not 'spare_gNN_ROLE master x_um y_um orient group': $line"
            } elseif {[dict exists $spare_entries $name]} {
                lappend map_faults "line $number lists $name again"
            } else {
                dict set spare_entries $name [list $master $x $y $orient $group]
            }
        }
        close $file
    }
}

# Area of the union of rectangles {x0 y0 x1 y1}
proc union_area {rects} {
    set xs {}
    foreach rect $rects {
        lappend xs [lindex $rect 0] [lindex $rect 2]
    }
    set xs [lsort -real -unique $xs]
    set area 0.0
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set left [lindex $xs [expr {$i - 1}]]
        set right [lindex $xs $i]
        set spans {}
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set covered 0.0
        set top -1e30
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $top} {
                set covered [expr {$covered + $y1 - $y0}]
                set top $y1
            } elseif {$y1 > $top} {
                set covered [expr {$covered + $y1 - $top}]
                set top $y1
            }
        }
        set area [expr {$area + $covered * ($right - $left)}]
    }
    return $area
}

proc clip {rect box} {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, [$box xMin])}]
    set y0 [expr {max($y0, [$box yMin])}]
    set x1 [expr {min($x1, [$box xMax])}]
    set y1 [expr {min($y1, [$box yMax])}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

proc box_rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Gather macros, cells and hard keep-outs
set macros {}
set cells {}
set cell_area 0.0
set spare_cells {}
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend macros $inst
        continue
    }
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        continue
    }
    lappend cells $inst
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    set spare [string match spare_* [$inst getName]]
    if {$spare} {
        lappend spare_cells $inst
    }
    if {$with_map && $spare} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set keep_outs {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set rect [clip [box_rect [$blockage getBBox]] $core]
        if {$rect ne ""} {
            lappend keep_outs $rect
        }
    }
}
set macro_rects {}
foreach inst $macros {
    lappend macro_rects [clip [box_rect [$inst getBBox]] $core]
}

# Utilization
set core_area [expr {double([$core dx]) * [$core dy]}]
set taken [union_area [concat $macro_rects $keep_outs]]
set utilization [expr {$cell_area / ($core_area - $taken)}]
lassign [dict get $utilization_limits $stage] least most
set text [format "utilization %.1f%%%s (cells %.0f um2 over %.0f um2 of the core less macros and keep-outs), %s range %.0f-%.0f%%" \
    [expr {100 * $utilization}] [expr {$with_map ? " without the spares" : ""}] [expr {$cell_area / $dbu / $dbu}] \
    [expr {($core_area - $taken) / $dbu / $dbu}] $stage [expr {100 * $least}] [expr {100 * $most}]]
if {$utilization >= $least && $utilization <= $most} {
    pass $text
} else {
    fail $text
}

# Hold the spares to their own share beside the band, since the outline was sized from the function alone
if {$with_map} {
    set share [expr {$spare_area / ($core_area - $taken)}]
    set text [format "spares take %.2f points of utilization (%d cells, %.0f um2), at most %.2f" \
        [expr {100 * $share}] [llength $spare_cells] [expr {$spare_area / $dbu / $dbu}] [expr {100 * $spare_share_most}]]
    if {$share <= $spare_share_most} {
        pass $text
    } else {
        fail $text
    }
    puts [format "INFO  core %.2f x %.2f um, %d cells (%d of them spares), %d macros" [um [$core dx]] [um [$core dy]] \
        [llength $cells] [llength $spare_cells] [llength $macros]]
} else {
    puts [format "INFO  core %.2f x %.2f um, %d cells, %d macros" [um [$core dx]] [um [$core dy]] [llength $cells] [llength $macros]]
}

# Find the edge of a macro that holds its signal pins
proc pin_edge {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set box [$inst getBBox]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set distances [dict create \
        south [expr {[lindex $ys end] - [$box yMin]}] \
        north [expr {[$box yMax] - [lindex $ys 0]}] \
        west [expr {[lindex $xs end] - [$box xMin]}] \
        east [expr {[$box xMax] - [lindex $xs 0]}]]
    set best south
    dict for {edge distance} $distances {
        if {$distance < [dict get $distances $best]} {
            set best $edge
        }
    }
    return $best
}

proc strip_of {inst edge depth} {
    set box [$inst getBBox]
    switch $edge {
        south {return [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]}
        north {return [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]}
        west {return [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]}
        east {return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]}
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# No cell may stand in a keep-out
proc check_keep_outs {} {
    global cells keep_outs
    set intruders 0
    foreach inst $cells {
        if {[$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set rect [box_rect [$inst getBBox]]
        foreach keep_out $keep_outs {
            if {[overlaps $rect $keep_out]} {
                incr intruders
                if {$intruders <= 5} {
                    puts "      [$inst getName] stands in a keep-out"
                }
                break
            }
        }
    }
    if {$intruders == 0} {
        pass "no cell stands in a keep-out"
    } else {
        fail "$intruders cells stand in keep-outs"
    }
}

# Macros, keep-outs, channels and pin bands of the plan: the single window row where the window is four 1024x64
# SRAMs, or else release 2.0's two rows
set plan rows
foreach inst $macros {
    if {[string match u_sram_win_* [$inst getName]] && [string match RM_IHPSG13_1P_1024x64* [[$inst getMaster] getName]]} {
        set plan single_row
    }
}
source [file join [file dirname [info script]] check_floorplan_$plan.tcl]

# Pins by interface edge
set interfaces [list \
    pixel {pix_*} west \
    bitstream {bs_*} east \
    host {ahb_* hclk hresetn} north \
    test {clk rst_n scan_* test_mode bist_*} south]
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side {}
    foreach {interface patterns edge} $interfaces {
        foreach pattern $patterns {
            if {$side eq "" && [string match $pattern $name]} {
                set side $edge
                set owner $interface
            }
        }
    }
    incr counted
    if {$side eq ""} {
        incr misplaced
        puts "      port $name belongs to no interface"
        continue
    }
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box xMin] > [$box xMax]} {
        incr misplaced
        puts "      port $name is not placed"
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $side {
        west {set ok [expr {[$box xMin] == [$die xMin] && $y > $band_y0 && $y < $band_y1}]}
        east {set ok [expr {[$box xMax] == [$die xMax] && $y > $band_y0 && $y < $band_y1}]}
        north {set ok [expr {[$box yMax] == [$die yMax] && $x > [lindex $north_channel 0] && $x < [lindex $north_channel 1]}]}
        south {set ok [expr {[$box yMin] == [$die yMin] && $x > [lindex $south_channel 0] && $x < [lindex $south_channel 1]}]}
    }
    if {!$ok} {
        incr misplaced
        puts [format "      port %s of the %s interface is at %.2f %.2f, not on the %s edge%s" $name $owner [um $x] [um $y] $side \
            [expr {$side in {north south} ? " within the channel" : " beside the band"}]]
    }
}
if {$misplaced == 0} {
    pass "$counted ports stand on their interface's edge"
} else {
    fail "$misplaced of $counted ports stand off their interface's edge"
}

# Keep release 1.4's pin order along every edge, and its x along the north and south edges
set release_pins [file join [file dirname $::env(FLOW_CONFIG)] pins_release_1.4.tcl]
set release_order [dict create]
set unread 0
if {[catch {open $release_pins} file]} {
    fail "cannot read release 1.4's pin positions: $file"
} else {
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^place_pin -pin_name \{(\S+)\} -layer \S+ -location \{(\S+) (\S+)\}} $line -> name x y]} {
            incr unread
            continue
        }
        if {$y < 1.0} {
            set edge south
        } elseif {$x < 1.0} {
            set edge west
        } elseif {$x > [um [$die xMax]] - 1.0} {
            set edge east
        } else {
            set edge north
        }
        dict lappend release_order $edge [list $name [expr {$edge in {north south} ? $x : $y}]]
    }
    close $file
    set faults {}
    if {$unread > 0} {
        lappend faults "$unread lines of $release_pins unread"
    }
    dict for {edge pins} $release_order {
        set release [lmap pin [lsort -real -index 1 $pins] {lindex $pin 0}]
        set places {}
        foreach pin $pins {
            lassign $pin name position
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                lappend faults "no port $name"
                continue
            }
            set box [$bterm getBBox]
            set here [expr {$edge in {north south} ? [um [expr {([$box xMin] + [$box xMax]) / 2}]] :
                [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
            if {$edge in {north south} && abs($here - $position) > 0.001} {
                lappend faults [format "%s at x %.3f, not %.3f" $name $here $position]
            }
            lappend places [list $name $here]
        }
        set order [lmap pin [lsort -real -index 1 $places] {lindex $pin 0}]
        if {$order ne $release} {
            lappend faults "the $edge edge's pins are out of release 1.4's order"
        }
    }
    if {[dict size $release_order] == 4 && [llength $faults] == 0} {
        pass "every edge keeps release 1.4's pin order, the north and south edges its x as well"
    } else {
        fail "pins against release 1.4: [join [lrange $faults 0 4] {; }]"
    }
}

# Routing layers of the flow and the grid
# A setting of the grade's own flow file, which the flow reads last, or else of the common one
proc config_value {paths name} {
    foreach path $paths {
        set file [open $path]
        set text [read $file]
        close $file
        if {[regexp -line "^export $name\\s*\\??=\\s*(\\S+)" $text -> value]} {
            return $value
        }
    }
    return {}
}
set config $::env(FLOW_CONFIG)
set configs [list $config]
if {[info exists ::env(GRADE_CONFIG)] && $::env(GRADE_CONFIG) ne ""} {
    set configs [linsert $configs 0 $::env(GRADE_CONFIG)]
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set low [config_value $configs MIN_ROUTING_LAYER]
set high [config_value $configs MAX_ROUTING_LAYER]
if {$low in $signal_layers && $high eq "Metal5"} {
    pass "the flow routes signals on $low to $high"
} else {
    fail "the flow routes signals on '$low' to '$high', not within Metal1 to Metal5"
}
set routing_script [file join [file dirname $config] routing_layers.tcl]
set file [open $routing_script]
set text [read $file]
close $file
if {[regexp {set_routing_layers -signal (\S+)-(\S+) -clock (\S+)-(\S+)} $text -> signal_low signal_high clock_low clock_high] &&
    $signal_low in $signal_layers && $signal_high in $signal_layers && $clock_low in $signal_layers && $clock_high in $signal_layers} {
    pass "the router takes signals on $signal_low-$signal_high and clocks on $clock_low-$clock_high"
} else {
    fail "set_routing_layers in $routing_script leaves Metal1 to Metal5"
}

set grid_layers [dict create]
set stray 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                dict incr grid_layers $layer
            } elseif {$layer ni $signal_layers} {
                incr stray
            }
        }
    }
    if {!$supply} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $shapes begin $wire
            while {[$shapes next $shape]} {
                set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
                if {[$layer getName] ni $signal_layers} {
                    incr stray
                }
            }
        }
    }
}
set grid [lsort [dict keys $grid_layers]]
if {$grid eq {Metal1 Metal5 TopMetal1}} {
    pass "the grid has rails on Metal1 and straps on Metal5 and TopMetal1"
} else {
    fail "the grid draws on $grid, not Metal1 rails with Metal5 and TopMetal1 straps"
}
set top_layer_shapes 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_layer_shapes
            }
        }
    }
}
if {$stray == 0 && $top_layer_shapes == 0 && ![dict exists $grid_layers TopMetal2]} {
    pass "nothing is drawn on TopMetal2, and no signal leaves Metal1 to Metal5"
} else {
    fail "$stray signal shapes above Metal5, $top_layer_shapes pin shapes on TopMetal2"
}

# Scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follow a net back through buffers, inverter pairs and clock gates to a port or a cell
proc source_of {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverted]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list cell $inst $inverted]
        }
    }
    return {}
}

# Follow a net forward through buffers and inverter pairs to the loads that see its value
proc loads_of {net} {
    set loads {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend queue [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            } elseif {!$inverted} {
                lappend loads $iterm
            }
        }
        if {!$inverted} {
            foreach bterm [$net getBTerms] {
                lappend loads $bterm
            }
        }
    }
    return $loads
}

proc clock_of {inst pin} {
    set source [source_of [[$inst findITerm $pin] getNet]]
    return [expr {[lindex $source 0] eq "port" && ![lindex $source 2] ? [lindex $source 1] : ""}]
}

# Spare cells
# Name the level of a net driven by one tie cell alone
proc tie_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
        return ""
    }
    switch [[[lindex $drivers 0] getMaster] getName] {
        sg13g2_tielo {return low}
        sg13g2_tiehi {return high}
    }
    return ""
}

proc net_name {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
}

proc show_faults {faults} {
    foreach fault [lrange $faults 0 4] {
        puts "      $fault"
    }
}

set unused_spare_flops [dict create]
set used_spare_flops [dict create]
if {!$with_map && [llength $spare_cells] > 0} {
    fail "[llength $spare_cells] spare cells (spare_*) stand in the layout, but SPARE_MAP gives no map of them"
}
if {$with_map} {
    if {[llength $map_faults] > 0} {
        show_faults $map_faults
        fail "the spare map has [llength $map_faults] faulty lines"
    }

    # Find each cell of the map in the layout with its master and place
    set groups [dict create]
    set misplaced {}
    dict for {name entry} $spare_entries {
        lassign $entry master x y orient group
        dict lappend groups $group $master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend misplaced "$name is not in the layout"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend misplaced "$name is a [[$inst getMaster] getName], not a $master"
            continue
        }
        lassign [$inst getLocation] location_x location_y
        if {[$inst getPlacementStatus] eq "NONE" || $location_x != round($x * $dbu) || $location_y != round($y * $dbu) ||
            [$inst getOrient] ne $orient} {
            lappend misplaced [format "%s stands at %.3f %.3f %s (%s), not at %s %s %s" $name [um $location_x] [um $location_y] \
                [$inst getOrient] [$inst getPlacementStatus] $x $y $orient]
        }
    }
    if {[dict size $spare_entries] == 0} {
        fail "the spare map lists no spare cells"
    } elseif {[llength $misplaced] == 0} {
        pass "the spare map's [dict size $spare_entries] cells in [dict size $groups] groups stand in the layout with their masters and places"
    } else {
        show_faults $misplaced
        fail "[llength $misplaced] of the spare map's [dict size $spare_entries] cells are missing, of another master or elsewhere"
    }

    # Every spare cell of the layout must be in the map
    set unlisted {}
    foreach inst $spare_cells {
        if {![dict exists $spare_entries [$inst getName]]} {
            lappend unlisted "[$inst getName] ([[$inst getMaster] getName]) is not in the map"
        }
    }
    if {[llength $unlisted] == 0} {
        pass "every spare cell of the layout (spare_*) is in the map"
    } else {
        show_faults $unlisted
        fail "[llength $unlisted] spare cells of the layout are not in the map"
    }

    # Hold each group to the planned mix
    set odd {}
    dict for {group masters} $groups {
        if {[lsort $masters] ne $spare_mix} {
            lappend odd "group $group holds [llength $masters] cells: [lsort $masters]"
        }
    }
    if {[llength $odd] > 0} {
        show_faults $odd
        fail "[llength $odd] spare groups differ from the planned [llength $spare_mix] cells"
    } elseif {[dict size $groups] > 0} {
        pass "every spare group holds the planned [llength $spare_mix] cells, its own tie-high and tie-low among them"
    }

    # Tie off the unused spares; a spare flop is in use once its clock pin is on a clock net
    set flop_faults {}
    set gate_faults {}
    set used_gates 0
    set unused_gates 0
    foreach inst $spare_cells {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master in {sg13g2_tiehi sg13g2_tielo}} {
            continue
        }
        if {$master eq "sg13g2_sdfrbpq_1"} {
            if {[clock_of $inst CLK] ne ""} {
                dict set used_spare_flops $name $inst
                continue
            }
            dict set unused_spare_flops $name $inst
            foreach {pin level} {CLK low D low SCE low SCD low RESET_B high} {
                set iterm [$inst findITerm $pin]
                if {[tie_of [$iterm getNet]] ne $level} {
                    lappend flop_faults "$name/$pin is on [net_name $iterm], not on a net that a tie-$level cell alone drives"
                }
            }
            continue
        }
        set inputs {}
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    incr loaded
                }
            } else {
                lappend inputs $iterm
            }
        }

        # A diode has no output and is in use once its pin is on a signal net
        if {$outputs == 0} {
            foreach iterm $inputs {
                if {[$iterm getNet] ne "NULL" && [tie_of [$iterm getNet]] eq ""} {
                    incr loaded
                }
            }
        }
        if {$loaded > 0} {
            incr used_gates
            continue
        }
        incr unused_gates
        foreach iterm $inputs {
            if {[tie_of [$iterm getNet]] eq ""} {
                lappend gate_faults "$name/[[$iterm getMTerm] getName] is on [net_name $iterm], not on a net that a tie cell alone drives"
            }
        }
    }
    set unused_flops [dict size $unused_spare_flops]
    if {[llength $flop_faults] == 0} {
        pass "$unused_flops unused spare flops have CLK, D, SCE and SCD on tie-low nets and RESET_B on a tie-high net"
    } else {
        show_faults $flop_faults
        fail "unused spare flops: [llength $flop_faults] of their [expr {5 * $unused_flops}] tied pins are off their tie nets"
    }
    set text "$unused_gates unused spare gates and diodes have every input on a tie net and the output open, $used_gates are in use"
    if {[llength $gate_faults] == 0} {
        pass $text
    } else {
        show_faults $gate_faults
        fail "unused spare gates and diodes: [llength $gate_faults] inputs are off tie nets"
    }
}

# Count the function's flops and the spare flops in use
set chains_ok 1
set scan_flops [dict create]
set plain_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[dict exists $unused_spare_flops [$inst getName]]} {
        continue
    }
    if {$master eq "sg13g2_sdfrbpq_1"} {
        dict set scan_flops [$inst getName] $inst
    } elseif {[regexp {^sg13g2_(dfrbp|sdf)} $master]} {
        incr plain_flops
    }
}
if {$plain_flops == 0} {
    pass "every flop is a sg13g2_sdfrbpq_1 ([dict size $scan_flops])"
} else {
    fail "$plain_flops flops are not sg13g2_sdfrbpq_1"
}

if {![info exists ::env(SCAN_CHAINS)] || ![file readable $::env(SCAN_CHAINS)]} {
    fail "no scan chain file to check"
} else {
    set file [open $::env(SCAN_CHAINS)]
    set chains [dict create]
    set chained [dict create]
    while {[gets $file line] >= 0} {
        if {[regexp {^#} $line] || [regexp {^chain } $line]} {
            continue
        }
        # Split on blanks alone, since names hold backslashes
        lassign [regexp -all -inline {\S+} $line] chain position name clock kind
        dict lappend chains $chain [list $name $clock $kind]
        dict set chained $name $chain
    }
    close $file

    set lengths {}
    set seen [dict create]
    set scan_enable [[$block findBTerm scan_en] getNet]
    dict for {chain elements} $chains {
        set flops 0
        set errors {}
        set previous {}
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach element $elements {
            lassign $element name clock kind
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend errors "$name is missing"
                break
            }
            set in_pin [expr {$kind eq "lockup" ? "D" : "SCD"}]
            if {[lsearch -exact [loads_of $net] [$inst findITerm $in_pin]] < 0} {
                lappend errors "$name/$in_pin is not fed from the element before it"
            }
            if {$kind eq "flop"} {
                incr flops
                dict set seen $name 1
                if {[clock_of $inst CLK] ne $clock} {
                    lappend errors "$name is clocked by [clock_of $inst CLK], not $clock"
                }
                if {$previous ne "" && [lindex $previous 2] eq "flop" && [lindex $previous 1] ne $clock} {
                    lappend errors "$name changes clock from [lindex $previous 1] without a lockup latch"
                }
            } else {
                if {[[$inst getMaster] getName] ne "sg13g2_dllrq_1" || [clock_of $inst GATE_N] ne [lindex $previous 1]} {
                    lappend errors "lockup $name is not a sg13g2_dllrq_1 on the clock before it"
                }
            }
            set net [[$inst findITerm Q] getNet]
            set previous $element
        }

        # The last flop drives scan_out through an AND gate with scan_en
        set gate {}
        foreach load [loads_of $net] {
            if {[$load getTypeName] eq "dbITerm" && [regexp {^sg13g2_and2_} [[[$load getInst] getMaster] getName]]} {
                set gate [$load getInst]
                set other [expr {[[$load getMTerm] getName] eq "A" ? "B" : "A"}]
            }
        }
        if {$gate eq ""} {
            lappend errors "the chain's end reaches no AND gate"
        } else {
            set enable_source [source_of [[$gate findITerm $other] getNet]]
            set out_loads [loads_of [[$gate findITerm X] getNet]]
            set out_port "scan_out\[$chain\]"
            if {$enable_source ne [list port scan_en 0] ||
                [lsearch -exact $out_loads [$block findBTerm $out_port]] < 0} {
                lappend errors "the chain's end is not gated by scan_en onto $out_port ($enable_source)"
            }
        }

        # No chain ends on a synchronizer's first stage
        set last [$block findInst [lindex $previous 0]]
        foreach pin {D RESET_B} {
            set source [source_of [[$last findITerm $pin] getNet]]
            if {[lindex $source 0] eq "port" && [lindex $source 1] ni {clk hclk}} {
                lappend errors "the chain ends on [$last getName], fed from port [lindex $source 1]"
            } elseif {[lindex $source 0] eq "cell" && [[[lindex $source 1] getMaster] getName] eq "sg13g2_sdfrbpq_1" &&
                      [clock_of [lindex $source 1] CLK] ne [clock_of $last CLK]} {
                lappend errors "the chain ends on [$last getName], the first stage of a synchronizer"
            }
        }
        lappend lengths $flops
        if {[llength $errors] == 0} {
            pass "scan chain $chain: $flops flops, stitched from scan_in\[$chain\] to scan_out\[$chain\]"
        } else {
            fail "scan chain $chain: [lindex $errors 0] ([llength $errors] faults)"
            set chains_ok 0
        }
    }
    set lengths [lsort -integer $lengths]
    if {[llength $lengths] == $chain_count && [lindex $lengths end] - [lindex $lengths 0] <= 1} {
        pass "$chain_count chains, balanced at [lindex $lengths 0] to [lindex $lengths end] flops"
    } else {
        fail "[llength $lengths] chains of $lengths flops, not $chain_count balanced ones"
    }
    set missing 0
    foreach name [dict keys $scan_flops] {
        if {![dict exists $seen $name]} {
            incr missing
        }
    }
    if {$missing == 0} {
        pass "every scan flop is in a chain"
    } else {
        fail "$missing scan flops are in no chain"
    }

    # Keep unused spare flops off the chains and used ones on them
    if {$with_map} {
        set faults {}
        foreach name [dict keys $unused_spare_flops] {
            if {[dict exists $chained $name]} {
                lappend faults "unused spare flop $name is in chain [dict get $chained $name]"
            }
        }
        foreach name [dict keys $used_spare_flops] {
            if {![dict exists $chained $name]} {
                lappend faults "spare flop $name is in use but in no chain"
            }
        }
        set text "[dict size $unused_spare_flops] unused spare flops are in no chain, [dict size $used_spare_flops] in use are in chains"
        if {[llength $faults] == 0} {
            pass $text
        } else {
            show_faults $faults
            fail "[llength $faults] spare flops break the chains' rule: [lindex $faults 0]"
        }
    }
}

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAILED: $failures failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"

# Branches of a metal-only change, routed with every other net held

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set branch_layers {Metal1 Metal2 Metal3 Metal4}

# Read the routes: new pins, landing shapes and region of each branch, and the nets routed whole
set branch_pins [dict create]
set landings [dict create]
set rejoins [dict create]
set regions [dict create]
set whole [dict create]
set handle [open $::env(NET_LIST)]
while {[gets $handle line] >= 0} {
    set words [split [string trim $line]]
    set name [lindex $words 1]
    switch [lindex $words 0] {
        branch {dict lappend branch_pins $name [lrange $words 2 3]}
        landing {dict lappend landings $name [lrange $words 2 6]}
        rejoin {dict lappend rejoins $name [lrange $words 2 7]}
        guide {dict set regions $name [lrange $words 2 5]}
        whole {dict set whole $name 1}
    }
}
close $handle

proc touches {box boxes} {
    lassign $box layer x1 y1 x2 y2
    set layer_name [$layer getName]
    foreach other $boxes {
        lassign $other other_layer ox1 oy1 ox2 oy2
        if {$other_layer eq $layer_name && $x1 <= $ox2 && $ox1 <= $x2 && $y1 <= $oy2 && $oy1 <= $y2} {
            return 1
        }
    }
    return 0
}

# Hold a routed net as special wiring, leaving out the shapes that touch the given landing boxes
proc hold {net {landing_boxes {}}} {
    set special [odb::dbSWire_create $net ROUTED]
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            set box [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {![touches $box $landing_boxes]} {
                odb::dbSBox_create $special {*}$box NONE
            }
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set boxes {}
        set split 0
        foreach via_box [$via getBoxes] {
            set box [list [$via_box getTechLayer] [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
            if {[touches $box $landing_boxes]} {
                set split 1
            } else {
                lappend boxes $box
            }
        }
        if {!$split} {
            odb::dbSBox_create $special $via $x $y NONE
            continue
        }
        foreach box $boxes {
            odb::dbSBox_create $special {*}$box NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}

# Give each branch a net of its own from the new pins to a pin made of the old wiring on one layer. That
# wiring is then the branch net's own metal, so the router may land anywhere on it. The rest of the old
# wiring is held with the net's kept pins, as every other net is. Kept pins that a cut left apart with wiring
# of their own are reached the same way, by a pin made of that wiring.
set scratch [dict create]
set count 0
dict for {name net_landings} $landings {
    set pins {}
    if {[dict exists $branch_pins $name]} {
        set pins [dict get $branch_pins $name]
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        utl::error FLW 971 "Branch net $name is not in the design or has no wiring."
    }
    incr count
    set branch [odb::dbNet_create $block "metal_branch_$count"]
    foreach pin $pins {
        lassign $pin instance_name pin_name
        set instance [$block findInst $instance_name]
        if {$instance eq "NULL"} {
            utl::error FLW 972 "No instance $instance_name for the new pin of $name."
        }
        set iterm [$instance findITerm $pin_name]
        $iterm disconnect
        $iterm connect $branch
    }

    # Landing pin, and one pin for each piece left apart
    set groups [dict create 0 $net_landings]
    if {[dict exists $rejoins $name]} {
        foreach rejoin [dict get $rejoins $name] {
            dict lappend groups [lindex $rejoin 0] [lrange $rejoin 1 end]
        }
    }
    set landing_boxes {}
    dict for {index boxes} $groups {
        set bterm [odb::dbBTerm_create $branch "metal_branch_${count}_$index"]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
        foreach landing $boxes {
            lassign $landing landing_layer x1 y1 x2 y2
            odb::dbBox_create $bpin [$tech findLayer $landing_layer] $x1 $y1 $x2 $y2
            lappend landing_boxes $landing
        }
    }
    set landing_layer [lindex $net_landings 0 0]
    hold $net $landing_boxes

    # Guides over the branch's region on every branch layer
    lassign [dict get $regions $name] x1 y1 x2 y2
    foreach layer_name $branch_layers {
        set layer [$tech findLayer $layer_name]
        odb::dbGuide_create $branch $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
    dict set scratch [$branch getName] $name
    puts "Branch [$branch getName] of $name: [llength $pins] new pins, [expr {[dict size $groups] - 1}] pieces\
        to rejoin, lands on $landing_layer ([llength $landing_boxes] shapes), region $x1 $y1 $x2 $y2"
}

# Hold every other net, so that the router cannot move it
set held 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $scratch $name] || [dict exists $whole $name]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        $net setSpecial
        continue
    }
    hold $net
    incr held
}
puts "Held $held routed nets as special wires; [dict size $scratch] branches and [dict size $whole] whole nets to route"

# Route the new nets globally; the branches keep their own guides
set_routing_layers -signal Metal1-Metal4 -clock Metal2-Metal4
if {[dict size $whole] > 0} {
    set branch_guides [dict create]
    foreach name [dict keys $scratch] {
        set net [$block findNet $name]
        dict set branch_guides $name {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            dict lappend branch_guides $name [list [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    global_route -allow_congestion
    dict for {name guides} $branch_guides {
        set net [$block findNet $name]
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach guide $guides {
            lassign $guide layer x1 y1 x2 y2
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
        }
    }
}

# Sort the router's markers. The router sees a branch net and the net that it joins as two nets, so it marks
# where their metal meets, such as the held cuts whose enclosure now lies in the landing pin. Such markers are
# left to the checks of the spliced layout, where the two are one net. A marker that involves any other net
# fails the route.
set own [dict create]
dict for {branch name} $scratch {
    dict set own "net:$branch" $branch
    dict set own "net:$name" $branch
}
proc sort_markers {report own} {
    set box_pattern {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    set deferred 0
    set others {}
    set handle [open $report]
    set type ""
    set sources {}
    while {[gets $handle line] >= 0} {
        if {[regexp {violation type: (.*)} $line -> type]} {
            continue
        }
        if {[regexp {srcs: (.*)} $line -> source_text]} {
            set sources [regexp -all -inline {\S+} $source_text]
            continue
        }
        if {![regexp $box_pattern $line -> x1 y1 x2 y2 layer]} {
            continue
        }
        set branches {}
        foreach source $sources {
            lappend branches [expr {[dict exists $own $source] ? [dict get $own $source] : ""}]
        }
        if {[llength [lsort -unique $branches]] == 1 && [lindex $branches 0] ne ""} {
            incr deferred
        } else {
            lappend others "$type ($sources) at $x1 $y1 $x2 $y2 on $layer"
        }
    }
    close $handle
    return [list $deferred $others]
}

# Route in detail without antenna cures, which could add cells. A call goes on from the wires of the one before,
# so the route is called again while markers with other nets remain, three times at most.
for {set round 1} {$round <= 3} {incr round} {
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -skip_antennas -no_timing \
        -output_drc $::env(DRC_REPORT) -verbose 1
    lassign [sort_markers $::env(DRC_REPORT) $own] deferred others
    puts "Branch route round $round: [llength $others] markers with other nets"
    if {[llength $others] == 0} {
        break
    }
}
puts "Branch route: [expr {$deferred + [llength $others]}] markers, $deferred where a branch meets its own net,\
    [llength $others] others"
foreach marker $others {
    puts "  $marker"
}

# Write only the routed nets: the held nets' special wires can't always be written as paths
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
    }
}
foreach name [dict keys $scratch] {
    foreach bterm [[$block findNet $name] getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
}
write_def $::env(OUT_DEF)
set out [open $::env(BRANCH_LIST) w]
dict for {branch name} $scratch {
    puts $out "$branch $name"
}
close $out
if {[llength $others] > 0} {
    utl::error FLW 973 "The branch route left [llength $others] violations with other nets."
}

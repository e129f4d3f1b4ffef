# Shared tie cells

# Order points along a snake of vertical strips, so that neighbours in the list are near
proc snake_key {x y strip} {
    set column [expr {int($x / $strip)}]
    if {$column % 2} {
        return [list $column [expr {-$y}]]
    }
    return [list $column $y]
}

proc sort_by_snake {items strip} {
    set keyed {}
    foreach item $items {
        lassign $item object x y
        lappend keyed [list {*}[snake_key $x $y $strip] $object $x $y]
    }
    set sorted [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    set result {}
    foreach entry $sorted {
        lappend result [lrange $entry 2 4]
    }
    return $result
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc unique_name {prefix} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst "${prefix}_$index"] ne "NULL" || [$block findNet "${prefix}_$index"] ne "NULL"} {
        incr index
    }
    return "${prefix}_$index"
}

# Collect the loads of every tie cell and give each group of near loads a tie cell of its own.
# Loads in netlist order are grouped as they come when nothing is placed yet.
proc regroup_ties {group_size by_location} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set strip [expr {100 * $dbu}]
    set created 0
    foreach {master_name pin_name prefix} {sg13g2_tiehi L_HI tie_high sg13g2_tielo L_LO tie_low} {
        set master [$db findMaster $master_name]
        set loads {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master_name} {
                continue
            }
            set net [[$inst findITerm $pin_name] getNet]
            if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
                # Leave a tie that drives a port as it is
                continue
            }
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] ne $inst} {
                        lappend loads [list $iterm {*}[iterm_center $iterm]]
                    }
                }
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
        }
        if {$by_location} {
            set loads [sort_by_snake $loads $strip]
        }
        for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
            set group [lrange $loads $first [expr {$first + $group_size - 1}]]
            set name [unique_name $prefix]
            set tie [odb::dbInst_create $block $master $name]

            # Name the net apart from its cell, since Verilog allows no wire and instance of one name
            set net [odb::dbNet_create $block [unique_name ${prefix}_net]]
            [$tie findITerm $pin_name] connect $net
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                $iterm connect $net
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            if {$by_location} {
                $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
                $tie setPlacementStatus PLACED
            }
            incr created
        }
        puts "Tied [llength $loads] pins to $master_name in groups of $group_size"
    }
    return $created
}

# Hold every tie net, so that design repair and timing repair keep the groups whole
proc hold_tie_nets {} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                $net setDoNotTouch 1
                incr held
            }
        }
    }
    puts "Held $held tie nets"
}

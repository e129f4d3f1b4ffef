# ECO netlist and placement

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(START_DEF)
set block [ord::get_db_block]

# Note every cell of the frozen layout with its placement status
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "Frozen layout: [dict size $start_status] cells"

# Take in the patched netlist
source $::env(ECO_NETLIST_TCL)

# Free the fill, which goes back once the new cells stand
remove_fillers

# Lock every frozen cell, so that only the new cells move into free sites
set new_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend new_cells $inst
    }
}
puts "New cells: [llength $new_cells]"

# Hang each new flop on the nearest leaf of its clock tree that has room, since a leaf drives at most eight
# sinks under the kit's fanout limit
set leaf_sinks 8
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr count
        }
    }
    return $count
}
foreach inst $new_cells {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set net [$clock getNet]
    if {[sink_count $net] <= $leaf_sinks} {
        continue
    }
    set pattern [regsub {leaf_[0-9]+_} [$net getName] {leaf_*_}]
    set box [$inst getBBox]
    set best NULL
    set best_distance 0
    foreach candidate [$block getNets] {
        if {![string match $pattern [$candidate getName]] || [sink_count $candidate] >= $leaf_sinks} {
            continue
        }
        foreach iterm [$candidate getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getBBox]
                set distance [expr {abs([$driver xMin] - [$box xMin]) + abs([$driver yMin] - [$box yMin])}]
                if {$best eq "NULL" || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 960 "No leaf of [$net getName] has room for [$inst getName]."
    }
    $clock disconnect
    $clock connect $best
    if {[$best getWire] ne "NULL"} {
        odb::dbWire_destroy [$best getWire]
    }
    puts "Moved [$inst getName] from [$net getName] to [$best getName], [sink_count $best] sinks"
}
detailed_placement
check_placement -verbose

# Give the frozen cells back their status
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}

# List the new cells with their places and the removed ones
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CELL_LIST) w]
foreach inst $new_cells {
    set box [$inst getBBox]
    puts $out [format "new %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
foreach name [dict keys $start_status] {
    if {[$block findInst $name] eq "NULL" && ![string match "FILLER*" $name]} {
        puts $out "removed $name"
    }
}
close $out

# Report the clock nets that gained sinks
foreach inst $new_cells {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        set net [$clock getNet]
        puts "Clock net [$net getName] of [$inst getName]: [llength [$net getITerms]] pins"
    }
}

write_def $::env(OUT_DEF)

# Global-route usage along the macros' pin edges

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Drop the signal wires, since the global router skips nets that are already wired
foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Route with the flow's layers and capacity adjustments
source flow/routing_layers.tcl
global_route -congestion_iterations 30 -verbose

# The router leaves each gcell's tracks as its capacity, and its wires with its reserves and blockages as its usage
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set nx [llength $xs]
set ny [llength $ys]
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]
set layers [lmap name {Metal2 Metal3 Metal4 Metal5} {$tech findLayer $name}]

# Sum usage and capacity over the gcells whose centres lie in a rectangle in um
proc strip_sums {x0 y0 x1 y1} {
    global grid xs ys nx ny layers dbu
    set columns {}
    for {set i 0} {$i < $nx} {incr i} {
        set centre [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0 / $dbu}]
        if {$centre >= $x0 && $centre <= $x1} {
            lappend columns $i
        }
    }
    set rows {}
    for {set j 0} {$j < $ny} {incr j} {
        set centre [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0 / $dbu}]
        if {$centre >= $y0 && $centre <= $y1} {
            lappend rows $j
        }
    }
    set result {}
    foreach layer $layers {
        set usage 0.0
        set capacity 0.0
        set full 0
        foreach i $columns {
            foreach j $rows {
                set c [$grid getCapacity $layer $i $j]
                set u [$grid getUsage $layer $i $j]
                set usage [expr {$usage + $u}]
                set capacity [expr {$capacity + $c}]
                if {$c > 0 && $u >= $c} {
                    incr full
                }
            }
        }
        lappend result [list [$layer getName] $usage $capacity $full]
    }
    return $result
}

proc write_rows {out name master edge band sums} {
    foreach entry $sums {
        lassign $entry layer usage capacity full
        set percent [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
        puts $out [format "%s\t%s\t%s\t%s\t%s\t%.0f\t%.0f\t%.1f\t%d" $name $master $edge $band $layer $usage $capacity \
            $percent $full]
    }
}

# Measure bands of depth from each macro's pin edge, and the macro itself
set out [open $::env(OUT) w]
puts $out "macro\tmaster\tpin_edge\tband_um\tlayer\tusage\tcapacity\tpercent\tfull_gcells"
set bands {{0 15} {15 30} {30 45} {45 60} {60 90}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set name [$inst getName]
    set master [[$inst getMaster] getName]

    # The pins lie on the master's bottom edge, which MX turns to the top
    set edge [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
    foreach band $bands {
        lassign $band near far
        if {$edge eq "north"} {
            set sums [strip_sums $x0 [expr {$y1 + $near}] $x1 [expr {$y1 + $far}]]
        } else {
            set sums [strip_sums $x0 [expr {$y0 - $far}] $x1 [expr {$y0 - $near}]]
        }
        write_rows $out $name $master $edge $near-$far $sums
    }
    write_rows $out $name $master $edge over [strip_sums $x0 $y0 $x1 $y1]
    puts "Measured $name"
}

# Measure a reference area of the band away from the macros
lassign $::env(REFERENCE) x0 y0 x1 y1
write_rows $out reference - - all [strip_sums $x0 $y0 $x1 $y1]
close $out
puts "Wrote $::env(OUT)"

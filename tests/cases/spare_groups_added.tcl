# Spare layout with groups beyond the spares' share

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSpacing]

# Read the map's groups
set groups [dict create]
set file [open $::env(IN_MAP)]
set map_text [read $file]
close $file
foreach line [split $map_text "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 6 && [regexp {^spare_g0*(\d+)_} [lindex $fields 0] -> group]} {
        dict lappend groups $group [lindex $fields 0]
    }
}
if {[dict size $groups] == 0} {
    puts "No spare group in $::env(IN_MAP)"
    exit 1
}

# Bring the layout to 44 groups, 0.51 points of the 1,792,056 um2 that release 1.3 leaves for cells at 209 um2 a group
set added [expr {max(1, 44 - [dict size $groups])}]
set template [lindex [lsort -integer [dict keys $groups]] 0]
set next [expr {[lindex [lsort -integer [dict keys $groups]] end] + 1}]
puts "Adding $added copies of group $template to the [dict size $groups] groups of the map"

# Collect the free stretches of each row, between cells other than fill and outside macros and keep-outs
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set occupied [dict create]
set fills [dict create]
set obstacles {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend obstacles $box
    } elseif {[regexp {^sg13g2_fill_} [[$inst getMaster] getName]]} {
        dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
    } else {
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend obstacles [$blockage getBBox]
    }
}
foreach box $obstacles {
    dict for {y row} $rows {
        if {$y < [$box yMax] && [lindex $row 2] > [$box yMin]} {
            dict lappend occupied $y [list [$box xMin] [$box xMax]]
        }
    }
}
set free [dict create]
dict for {y row} $rows {
    lassign $row x0 x1
    set x $x0
    set stretches {}
    set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    foreach span [lsort -integer -index 0 $spans] {
        if {[lindex $span 0] > $x} {
            lappend stretches [list $x [expr {min([lindex $span 0], $x1)}]]
        }
        set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < $x1} {
        lappend stretches [list $x $x1]
    }
    dict set free $y $stretches
}

# Take the free sites nearest to a point for a cell of the given width
proc take_sites {width px py} {
    global free rows site
    set best {}
    set best_cost 1e30
    dict for {y stretches} $free {
        set dy [expr {abs($y - $py)}]
        if {$dy >= $best_cost} {
            continue
        }
        set x0 [lindex [dict get $rows $y] 0]
        set index 0
        foreach stretch $stretches {
            lassign $stretch a b
            set x [expr {$x0 + int(ceil((min(max($px, $a), $b - $width) - $x0) / double($site))) * $site}]
            if {$x + $width <= $b && $x >= $a && abs($x - $px) + $dy < $best_cost} {
                set best_cost [expr {abs($x - $px) + $dy}]
                set best [list $y $index $x]
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "no free sites for a cell of width $width"
    }
    lassign $best y index x
    lassign [lindex [dict get $free $y] $index] a b
    set pieces {}
    if {$x > $a} {
        lappend pieces [list $a $x]
    }
    if {$b > $x + $width} {
        lappend pieces [list [expr {$x + $width}] $b]
    }
    dict set free $y [lreplace [dict get $free $y] $index $index {*}$pieces]
    return [list $x $y]
}

# Replace the fill under a new cell, refilling what it leaves uncovered
set refills 0
proc clear_fill {y x0 x1} {
    global fills block db refills
    if {![dict exists $fills $y]} {
        return
    }
    set kept {}
    foreach fill [dict get $fills $y] {
        lassign $fill a b inst
        if {$a >= $x1 || $b <= $x0} {
            lappend kept $fill
            continue
        }
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        foreach {left right} [list $a [expr {min($x0, $b)}] [expr {max($x1, $a)}] $b] {
            for {set x $left} {$right - $x >= 480} {incr x $width} {
                set width [expr {$right - $x >= 960 ? 960 : 480}]
                set master [$db findMaster [expr {$width == 960 ? "sg13g2_fill_2" : "sg13g2_fill_1"}]]
                set new [odb::dbInst_create $block $master "spare_test_fill_[incr refills]"]
                $new setOrient $orient
                $new setLocation $x $y
                $new setPlacementStatus PLACED
                lappend kept [list $x [expr {$x + $width}] $new]
            }
        }
    }
    dict set fills $y $kept
}

# Copy the template group cell by cell into the free sites nearest its own cells
set lines {}
set tag [format "g%02d" $template]
for {set copy 0} {$copy < $added} {incr copy} {
    set new_tag [format "g%02d" [expr {$next + $copy}]]
    set nets [dict create]
    foreach name [dict get $groups $template] {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        lassign [$inst getLocation] px py
        lassign [take_sites [$master getWidth] $px $py] x y
        clear_fill $y $x [expr {$x + [$master getWidth]}]
        set new_name [string map [list "_${tag}_" "_${new_tag}_"] $name]
        set new [odb::dbInst_create $block $master $new_name]
        $new setOrient [lindex [dict get $rows $y] 3]
        $new setLocation $x $y
        $new setPlacementStatus PLACED

        # Connect the copy to its own group's copies of the template's nets
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net_name [string map [list "_${tag}_" "_${new_tag}_"] [$net getName]]
            if {$net_name eq [$net getName]} {
                set net_name "spare_${new_tag}_$net_name"
            }
            if {![dict exists $nets $net_name]} {
                dict set nets $net_name [odb::dbNet_create $block $net_name]
            }
            [$new findITerm [[$iterm getMTerm] getName]] connect [dict get $nets $net_name]
        }
        lappend lines [format "%s %s %.3f %.3f %s %s" $new_name [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            [$new getOrient] $new_tag]
    }
}
puts "Placed [llength $lines] cells in $added groups, with $refills fill cells around them"

# Write the copy and its map
set file [open $::env(OUT_MAP) w]
puts $file [string trimright $map_text "\n"]
puts $file [join $lines "\n"]
close $file
write_def $::env(OUT_DEF)

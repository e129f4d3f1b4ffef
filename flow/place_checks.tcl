# Legality and supplies of the placed design

read_db $::env(IN_DB)
set block [ord::get_db_block]

# Every cell and macro in a legal place
set faults [check_placement -verbose]
if {$faults > 0} {
    utl::error FLW 960 "$faults cells are placed illegally."
}

# Every macro inside the core, fixed, and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 961 "Macro [$inst getName] leaves the core."
    }
    if {![$inst isFixed]} {
        utl::error FLW 962 "Macro [$inst getName] is not fixed."
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 963 "Macros [$inst getName] and [$other getName] overlap."
        }
    }
    lappend macros $inst
}
puts "[llength $macros] macros inside the core, fixed and apart"

# Every tie cell within its group size, and its net held
if {[info exists ::env(TIE_GROUP_SIZE)]} {
    set group_size $::env(TIE_GROUP_SIZE)
} else {
    set config [open [file join [file dirname [info script]] config.mk]]
    regexp -line {^export TIE_GROUP_SIZE = (\d+)} [read $config] -> group_size
    close $config
}
if {![info exists group_size]} {
    utl::error FLW 965 "No tie group size in TIE_GROUP_SIZE or the flow's config.mk."
}
set ties 0
set tie_area 0
set widest 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} {
        continue
    }
    incr ties
    set tie_area [expr {$tie_area + [$master getWidth] * [$master getHeight]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        set widest [expr {max($widest, $loads)}]
        if {$loads > $group_size} {
            utl::error FLW 966 "Tie net [$net getName] holds $loads pins, more than $group_size."
        }
        if {[llength [$net getBTerms]] == 0 && ![$net isDoNotTouch]} {
            utl::error FLW 967 "Tie net [$net getName] is not held."
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "%d tie cells, %.0f um2, at most %d pins a tie net of %d allowed, every net held" \
    $ties [expr {$tie_area / double($dbu * $dbu)}] $widest $group_size]

# Every supply pin on its rail and every rail in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 964 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected."
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "PLACEMENT CHECKS PASSED"

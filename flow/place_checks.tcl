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

# Antenna diodes at the SRAMs

# The SRAMs' abstracts give no antenna values, so a long net that ends on an SRAM pin, or that an SRAM
# drives, can break the antenna rule in the GDS while the router's own check passes. Put a diode beside
# each SRAM input and beside each gate that an SRAM output drives. Clock pins are left out, since their
# leaf buffers stand at the pins.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc driven_by_tie {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc add_diode {master net iterm} {
    set block [ord::get_db_block]
    set diode [odb::dbInst_create $block $master [diode_name sram_antenna]]
    [$diode findITerm A] connect $net
    set box [$iterm getBBox]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
}

proc diode_name {prefix} {
    set block [ord::get_db_block]
    set index [incr ::sram_antenna_index]
    while {[$block findInst "${prefix}_$index"] ne "NULL"} {
        set index [incr ::sram_antenna_index]
    }
    return "${prefix}_$index"
}

set ::sram_antenna_index 0
set inputs 0
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [driven_by_tie $net]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            add_diode $diode_master $net $iterm
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load getInst] ne $inst && [$load isInputSignal]} {
                    add_diode $diode_master $net $load
                    incr gates
                }
            }
        }
    }
}
puts "Added antenna diodes at $inputs SRAM inputs and $gates gates that SRAMs drive"

# Join the diodes to the rails and move them to legal places beside their pins
global_connect
detailed_placement
check_placement -verbose

# Single-row floorplan with a macro off the plan

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find an SRAM by its wrapper
proc sram {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [string match "${wrapper}.*" [$inst getName]]} {
            return $inst
        }
    }
    error "no SRAM in $wrapper"
}

# Move one macro: fifo_lo west into the opening below the channel, or u_sram_win_b0 50 um east
set moved [expr {$::env(MOVE) eq "fifo" ? [sram u_sram_fifo_lo] : [sram u_sram_win_b0]}]
lassign [$moved getLocation] x y
if {$::env(MOVE) eq "fifo"} {
    set x [[[sram u_sram_win_a1] getBBox] xMax]
} else {
    set x [expr {$x + round(50.0 * $dbu)}]
}
$moved setPlacementStatus PLACED
$moved setLocation $x $y
$moved setPlacementStatus FIRM
puts [format "Moved %s to %.2f %.2f" [$moved getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
write_def $::env(OUT_DEF)

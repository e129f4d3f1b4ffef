# Floorplan with the FIFOs stacked in one column

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

# Find a band or window SRAM by its wrapper
proc sram {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [string match "${wrapper}*" [$inst getName]]} {
            return $inst
        }
    }
    error "no SRAM in $wrapper"
}

# Move fifo_lo above fifo_hi, 80 um below the north window row's pin edge, as release 1.4 stood them
set high [[sram u_sram_fifo_hi] getBBox]
set lowest_window [[sram u_sram_win_a3] getBBox]
set fifo_lo [sram u_sram_fifo_lo]
set height [[$fifo_lo getMaster] getHeight]
set dbu [$block getDbUnitsPerMicron]
$fifo_lo setPlacementStatus PLACED
$fifo_lo setOrient R0
$fifo_lo setLocation [$high xMin] [expr {[$lowest_window yMin] - round(80.0 * $dbu) - $height}]
$fifo_lo setPlacementStatus FIRM
puts [format "Moved %s to %.2f %.2f R0, above fifo_hi" [$fifo_lo getName] [expr {[$high xMin] / double($dbu)}] \
    [expr {([$lowest_window yMin] - round(80.0 * $dbu) - $height) / double($dbu)}]]
write_def $::env(OUT_DEF)
